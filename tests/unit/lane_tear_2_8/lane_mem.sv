// Release 2.8's lane_mem (commit b11fe82), the fault copy of the lanes' tear bench; make lane-tear-copies writes it
// Cluster bank and geometry table of one photon lane
//
// The bank is written with the lane's merged cluster in cluster phase 0 and read
// in phase 1 for the vertex crossing three crossings later. The read returns
// through a fixed pipeline (bank word corrected, cell looked up in the table,
// table word corrected, photon formed) in 8 cycles. The table serves the register
// port in phase 0 and the scrub in phase 2, and the lookup takes any cycle they
// share. While the self-test controller holds the select, its accesses take the
// SRAM-facing flops of both memories, and the lane compares its own read data.
module lane_mem
  import tof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // bank schedule
  input  logic                     bank_write,
  input  logic [BANK_ADDR_W-1:0]   bank_write_addr,
  input  logic                     write_valid,
  input  logic [CL_USED_W-1:0]     write_word,
  input  logic                     bank_read,
  input  logic                     bank_read_valid,
  input  logic [BANK_ADDR_W-1:0]   bank_read_addr,

  // table schedule
  input  logic                     table_access_slot,
  input  logic                     scrub_slot,

  // register port
  input  logic                     tbl_req,
  input  logic [1:0]               tbl_op,
  input  logic [TABLE_ADDR_W-1:0]  tbl_addr,
  input  logic [ECC_CODE_W-1:0]    tbl_wdata,
  output logic                     tbl_done,
  output logic [ECC_CODE_W-1:0]    tbl_rdata,

  // photon
  output logic                     photon_valid,
  output logic [TCL_W-1:0]         photon_tcl,
  output logic [R2_W-1:0]          photon_r2,
  output logic [Z_W-1:0]           photon_zcell,
  output logic [Z_W-1:0]           photon_zpnt,
  output logic                     photon_bank_corr,
  output logic                     photon_bank_uncorr,
  output logic                     photon_table_corr,
  output logic                     photon_table_uncorr,

  // scrub events
  output logic                     scrub_corr,
  output logic                     scrub_uncorr,

  // self-test
  input  logic                     test_select,
  input  logic [TABLE_ADDR_W-1:0]  test_addr,
  input  logic                     test_bank_men,
  input  logic                     test_bank_wen,
  input  logic                     test_bank_ren,
  input  logic                     test_table_men,
  input  logic                     test_table_wen,
  input  logic                     test_table_ren,
  input  logic                     test_polarity,
  input  logic                     test_bank_compare,
  input  logic                     test_table_compare,
  input  logic                     test_expect,
  output logic                     bank_mismatch,
  output logic                     table_mismatch
);

  localparam logic [1:0] OP_RAW = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;
  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE = 7;

  // The SRAM inputs come straight from flops without reset, so an asynchronous
  // core reset changes them only at a clock edge, never inside the hold window.
  logic                   bank_read_enable;
  logic [ECC_DATA_W-1:0]  bank_data;
  logic [ECC_CODE_W-1:0]  bank_code;
  logic                   bank_men;
  logic                   bank_wen;
  logic                   bank_ren;
  logic [BANK_ADDR_W-1:0] bank_addr;
  logic [ECC_CODE_W-1:0]  bank_din;
  logic [ECC_CODE_W-1:0]  bank_din_next;
  logic                   bank_clk;
  logic [ECC_CODE_W-1:0]  bank_dout;
  logic [ECC_CODE_W-1:0]  bank_q;

  assign bank_read_enable = bank_read & bank_read_valid;

  // an empty lane is stored as zeros
  assign bank_data = {(ECC_DATA_W-CL_USED_W-1)'(0), write_valid, write_valid ? write_word : '0};

  secded_encode u_bank_encode (
    .data(bank_data),
    .code(bank_code)
  );

  always_ff @(posedge clk) begin
    bank_men <= bank_write | bank_read_enable;
    bank_wen <= bank_write;
    bank_ren <= bank_read_enable;
    if (bank_write | bank_read_enable) begin
      bank_addr <= bank_write ? bank_write_addr : bank_read_addr;
    end

    // self-test access
    if (test_select) begin
      bank_men <= test_bank_men;
      bank_wen <= test_bank_wen;
      bank_ren <= test_bank_ren;
      bank_addr <= test_addr[BANK_ADDR_W-1:0];
    end
  end

  clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (bank_write | (test_select & test_bank_wen)),
    .test_enable(test_enable),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_din <= bank_din_next;
  end

  sram_256x64 u_bank (
    .clk (clk),
    .men (bank_men),
    .wen (bank_wen),
    .ren (bank_ren),
    .addr(bank_addr),
    .din (bank_din),
    .dout(bank_dout)
  );

  // The macro's output changes only after a read, so its capture register is
  // clocked only in the cycle after one.
  logic bank_dout_new;
  logic bank_q_clk;

  always_ff @(posedge clk) begin
    bank_dout_new <= bank_men & bank_ren;
  end

  clock_gate u_bank_q_gate (
    .clk        (clk),
    .enable     (bank_dout_new),
    .test_enable(test_enable),
    .gated_clk  (bank_q_clk)
  );

  always_ff @(posedge bank_q_clk) begin
    bank_q <= bank_dout;
  end

  sram_select u_bank_select (
    .select      (test_select),
    .polarity    (test_polarity),
    .function_din(bank_code),
    .din         (bank_din_next),
    .compare     (test_bank_compare),
    .expected    (test_expect),
    .q           (bank_q),
    .mismatch    (bank_mismatch)
  );

  // bank read in flight
  logic [3:1] read_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= '0;
    end else begin
      read_live <= {read_live[2:1], bank_read_enable};
    end
  end

  // bank word correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ECC_DATA_W-1:0] bank_word;
  logic [ECC_CODE_W-1:0] bank_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  bank_single;
  logic                  bank_double;
  logic                  cluster_ok;
  logic [CELL_W-1:0]     cell_index;

  secded_decode u_bank_decode (
    .code        (bank_q),
    .data        (bank_word),
    .corrected   (bank_corrected),
    .single_error(bank_single),
    .double_error(bank_double)
  );

  assign cluster_ok = read_live[3] & ~bank_double & bank_word[BANK_VALID_BIT];
  assign cell_index = bank_word[CL_CELL_LSB +: CELL_W];

  // bank fields on their way to the photon
  logic [LAST_STAGE:FIRST_STAGE] stage_ok;
  logic [LAST_STAGE:FIRST_STAGE] stage_bank_corr;
  logic [LAST_STAGE:FIRST_STAGE] stage_bank_uncorr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ok <= '0;
      stage_bank_corr <= '0;
      stage_bank_uncorr <= '0;
    end else begin
      stage_ok <= {stage_ok[LAST_STAGE-1:FIRST_STAGE], cluster_ok};
      stage_bank_corr <= {stage_bank_corr[LAST_STAGE-1:FIRST_STAGE], read_live[3] & bank_single};
      stage_bank_uncorr <= {stage_bank_uncorr[LAST_STAGE-1:FIRST_STAGE], read_live[3] & bank_double};
    end
  end

  for (genvar s = FIRST_STAGE; s <= LAST_STAGE; s++) begin : g_stage
    logic           stage_clk;
    logic           stage_enable;
    logic [T_W-1:0] time_next;
    logic [Z_W-1:0] zpnt_next;
    logic [T_W-1:0] time_q;
    logic [Z_W-1:0] zpnt_q;

    if (s == FIRST_STAGE) begin : g_from_bank
      assign stage_enable = cluster_ok;
      assign time_next = bank_word[CL_T_LSB +: T_W];
      assign zpnt_next = bank_word[CL_Z_LSB +: Z_W];
    end else begin : g_from_stage
      assign stage_enable = stage_ok[s-1];
      assign time_next = g_stage[s-1].time_q;
      assign zpnt_next = g_stage[s-1].zpnt_q;
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      time_q <= time_next;
      zpnt_q <= zpnt_next;
    end
  end

  // table port
  logic                    access_pending;
  logic                    lookup_now;
  logic                    access_now;
  logic                    access_write;
  logic                    access_read;
  logic                    scrub_now;
  logic                    writeback_now;
  logic                    scrub_read_now;
  logic [ECC_CODE_W-1:0]   access_code;
  logic                    table_men;
  logic                    table_wen;
  logic                    table_ren;
  logic [TABLE_ADDR_W-1:0] table_addr;
  logic [ECC_CODE_W-1:0]   table_write_code;
  logic [ECC_CODE_W-1:0]   table_din;
  logic [ECC_CODE_W-1:0]   table_din_next;
  logic                    table_clk;
  logic [ECC_CODE_W-1:0]   table_dout;
  logic [ECC_CODE_W-1:0]   table_q;

  logic [TABLE_ADDR_W-1:0] scrub_addr;
  logic [TABLE_ADDR_W-1:0] scrub_read_addr;
  logic                    scrub_cancel;
  logic                    scrub_hit;
  logic                    scrub_found;
  logic                    scrub_done;

  // table word correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ECC_DATA_W-1:0] table_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ECC_CODE_W-1:0] table_corrected;
  logic                  table_single;
  logic                  table_double;

  secded_decode u_table_decode (
    .code        (table_q),
    .data        (table_word),
    .corrected   (table_corrected),
    .single_error(table_single),
    .double_error(table_double)
  );

  // table accesses in flight
  logic [3:1] table_lookup;
  logic [3:1] table_access;
  logic [3:1] table_scrub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_lookup <= '0;
      table_access <= '0;
      table_scrub <= '0;
    end else begin
      table_lookup <= {table_lookup[2:1], lookup_now};
      table_access <= {table_access[2:1], access_now};
      table_scrub <= {table_scrub[2:1], scrub_read_now};
    end
  end

  // slot use, the lookup first
  assign lookup_now = cluster_ok;
  assign access_now = access_pending & table_access_slot & ~lookup_now;
  assign access_write = access_now & (tbl_op != OP_READ);
  assign access_read = access_now & (tbl_op == OP_READ);
  assign scrub_now = scrub_slot & ~lookup_now;

  // The scrub address steps on once its word is found clean or uncorrectable, or
  // once the corrected word goes back. A register-port write to the address
  // while its scrub read is in flight cancels the write-back.
  assign scrub_hit = access_write & (tbl_addr == scrub_addr);
  assign scrub_found = table_scrub[3] & table_single & ~scrub_cancel & ~scrub_hit;
  assign writeback_now = scrub_now & scrub_found;
  assign scrub_done = (table_scrub[3] & ~scrub_found) | writeback_now;
  assign scrub_read_addr = scrub_done ? scrub_addr + 1'b1 : scrub_addr;

  // A write-back that misses the scrub slot right after its read is dropped, and
  // the address is read again in the next free slot.
  assign scrub_read_now = scrub_now & ~writeback_now & ~table_scrub[1] & ~table_scrub[2];

  secded_encode u_table_encode (
    .data(tbl_wdata[ECC_DATA_W-1:0]),
    .code(access_code)
  );

  always_ff @(posedge clk) begin
    table_men <= lookup_now | access_now | writeback_now | scrub_read_now;
    table_wen <= access_write | writeback_now;
    table_ren <= lookup_now | access_read | scrub_read_now;

    // No lookup is formed while a test runs, so the select need not come first.
    if (lookup_now) begin
      table_addr <= cell_index;
    end else if (test_select) begin
      table_addr <= test_addr;
    end else if (access_now) begin
      table_addr <= tbl_addr;
    end else if (writeback_now) begin
      table_addr <= scrub_addr;
    end else if (scrub_read_now) begin
      table_addr <= scrub_read_addr;
    end

    // self-test access
    if (test_select) begin
      table_men <= test_table_men;
      table_wen <= test_table_wen;
      table_ren <= test_table_ren;
    end
  end

  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (access_write | writeback_now | (test_select & test_table_wen)),
    .test_enable(test_enable),
    .gated_clk  (table_clk)
  );

  assign table_write_code = access_write ? ((tbl_op == OP_RAW) ? tbl_wdata : access_code) : table_corrected;

  always_ff @(posedge table_clk) begin
    table_din <= table_din_next;
  end

  sram_512x64 u_table (
    .clk (clk),
    .men (table_men),
    .wen (table_wen),
    .ren (table_ren),
    .addr(table_addr),
    .din (table_din),
    .dout(table_dout)
  );

  logic table_dout_new;
  logic table_q_clk;

  always_ff @(posedge clk) begin
    table_dout_new <= table_men & table_ren;
  end

  clock_gate u_table_q_gate (
    .clk        (clk),
    .enable     (table_dout_new),
    .test_enable(test_enable),
    .gated_clk  (table_q_clk)
  );

  always_ff @(posedge table_q_clk) begin
    table_q <= table_dout;
  end

  sram_select u_table_select (
    .select      (test_select),
    .polarity    (test_polarity),
    .function_din(table_write_code),
    .din         (table_din_next),
    .compare     (test_table_compare),
    .expected    (test_expect),
    .q           (table_q),
    .mismatch    (table_mismatch)
  );

  // register-port request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (tbl_req) begin
      access_pending <= 1'b1;
    end else if (access_now) begin
      access_pending <= 1'b0;
    end
  end

  assign tbl_done = table_access[3];
  assign tbl_rdata = table_q;

  // scrub
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr <= '0;
      scrub_cancel <= 1'b0;
      scrub_corr <= 1'b0;
      scrub_uncorr <= 1'b0;
    end else begin
      scrub_addr <= scrub_read_addr;
      if (scrub_read_now) begin
        scrub_cancel <= 1'b0;
      end else if (scrub_hit) begin
        scrub_cancel <= 1'b1;
      end
      scrub_corr <= table_scrub[3] & table_single;
      scrub_uncorr <= table_scrub[3] & table_double;
    end
  end

  // geometry of the lookup
  logic                   geometry_corr;
  logic                   geometry_uncorr;
  logic [R2_W-1:0]        geometry_r2;
  logic [Z_W-1:0]         geometry_zcell;
  logic [T_W-1:0]         geometry_toff;
  logic                   geometry_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_corr <= 1'b0;
      geometry_uncorr <= 1'b0;
    end else begin
      geometry_corr <= table_lookup[3] & table_single;
      geometry_uncorr <= table_lookup[3] & table_double;
    end
  end

  clock_gate u_geometry_gate (
    .clk        (clk),
    .enable     (table_lookup[3]),
    .test_enable(test_enable),
    .gated_clk  (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    geometry_r2 <= table_word[TB_R2_LSB +: R2_W];
    geometry_zcell <= table_word[TB_Z_LSB +: Z_W];
    geometry_toff <= table_word[TB_T_LSB +: T_W];
  end

  // photon
  logic photon_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_valid <= 1'b0;
      photon_bank_corr <= 1'b0;
      photon_bank_uncorr <= 1'b0;
      photon_table_corr <= 1'b0;
      photon_table_uncorr <= 1'b0;
    end else begin
      photon_valid <= stage_ok[LAST_STAGE] & ~geometry_uncorr;
      photon_bank_corr <= stage_bank_corr[LAST_STAGE];
      photon_bank_uncorr <= stage_bank_uncorr[LAST_STAGE];
      photon_table_corr <= geometry_corr;
      photon_table_uncorr <= geometry_uncorr;
    end
  end

  clock_gate u_photon_gate (
    .clk        (clk),
    .enable     (stage_ok[LAST_STAGE]),
    .test_enable(test_enable),
    .gated_clk  (photon_clk)
  );

  always_ff @(posedge photon_clk) begin
    photon_tcl <= {g_stage[LAST_STAGE].time_q[T_W-1], g_stage[LAST_STAGE].time_q}
                - {geometry_toff[T_W-1], geometry_toff};
    photon_r2 <= geometry_r2;
    photon_zcell <= geometry_zcell;
    photon_zpnt <= g_stage[LAST_STAGE].zpnt_q;
  end

endmodule
