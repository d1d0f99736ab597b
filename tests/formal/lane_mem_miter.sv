// Release 2.2 lane memory (lane_mem_r22) against the current one, on shared inputs
module lane_mem_miter
  import tof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     bank_write,
  input  logic [BANK_ADDR_W-1:0]   bank_write_addr,
  input  logic                     write_valid,
  input  logic [CL_USED_W-1:0]     write_word,
  input  logic                     bank_read,
  input  logic                     bank_read_valid,
  input  logic [BANK_ADDR_W-1:0]   bank_read_addr,
  input  logic                     table_access_slot,
  input  logic                     scrub_slot,
  input  logic                     port_phase,
  input  logic                     tbl_req,
  input  logic [1:0]               tbl_op,
  input  logic [TABLE_ADDR_W-1:0]  tbl_addr,
  input  logic [ECC_CODE_W-1:0]    tbl_wdata,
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

  // read data of the free SRAM model
  input  logic [ECC_CODE_W-1:0]    bank_word,
  input  logic [ECC_CODE_W-1:0]    table_word
);

  typedef struct packed {
    logic                    tbl_done;
    logic [ECC_CODE_W-1:0]   tbl_rdata;
    logic                    photon_valid;
    logic [TCL_W-1:0]        photon_tcl;
    logic [R2_W-1:0]         photon_r2;
    logic [Z_W-1:0]          photon_zcell;
    logic [Z_W-1:0]          photon_zpnt;
    logic                    photon_bank_corr;
    logic                    photon_bank_uncorr;
    logic                    photon_table_corr;
    logic                    photon_table_uncorr;
    logic                    scrub_corr;
    logic                    scrub_uncorr;
    logic                    bank_mismatch;
    logic                    table_mismatch;
  } outputs_t;

  outputs_t reference;
  outputs_t current;

  lane_mem_r22 u_reference (
    .clk, .rst_n, .test_enable(1'b0),
    .bank_write, .bank_write_addr, .write_valid, .write_word,
    .bank_read, .bank_read_valid, .bank_read_addr,
    .table_access_slot, .scrub_slot,
    .tbl_req, .tbl_op, .tbl_addr, .tbl_wdata,
    .tbl_done           (reference.tbl_done),
    .tbl_rdata          (reference.tbl_rdata),
    .photon_valid       (reference.photon_valid),
    .photon_tcl         (reference.photon_tcl),
    .photon_r2          (reference.photon_r2),
    .photon_zcell       (reference.photon_zcell),
    .photon_zpnt        (reference.photon_zpnt),
    .photon_bank_corr   (reference.photon_bank_corr),
    .photon_bank_uncorr (reference.photon_bank_uncorr),
    .photon_table_corr  (reference.photon_table_corr),
    .photon_table_uncorr(reference.photon_table_uncorr),
    .scrub_corr         (reference.scrub_corr),
    .scrub_uncorr       (reference.scrub_uncorr),
    .test_select, .test_addr,
    .test_bank_men, .test_bank_wen, .test_bank_ren,
    .test_table_men, .test_table_wen, .test_table_ren,
    .test_polarity, .test_bank_compare, .test_table_compare, .test_expect,
    .bank_mismatch      (reference.bank_mismatch),
    .table_mismatch     (reference.table_mismatch)
  );

  lane_mem u_current (
    .clk, .rst_n, .test_enable(1'b0),
    .bank_write, .bank_write_addr, .write_valid, .write_word,
    .bank_read, .bank_read_valid, .bank_read_addr,
    .table_access_slot, .scrub_slot, .port_phase,
    .tbl_req, .tbl_op, .tbl_addr, .tbl_wdata,
    .tbl_done           (current.tbl_done),
    .tbl_rdata          (current.tbl_rdata),
    .photon_valid       (current.photon_valid),
    .photon_tcl         (current.photon_tcl),
    .photon_r2          (current.photon_r2),
    .photon_zcell       (current.photon_zcell),
    .photon_zpnt        (current.photon_zpnt),
    .photon_bank_corr   (current.photon_bank_corr),
    .photon_bank_uncorr (current.photon_bank_uncorr),
    .photon_table_corr  (current.photon_table_corr),
    .photon_table_uncorr(current.photon_table_uncorr),
    .scrub_corr         (current.scrub_corr),
    .scrub_uncorr       (current.scrub_uncorr),
    .test_select, .test_addr,
    .test_bank_men, .test_bank_wen, .test_bank_ren,
    .test_table_men, .test_table_wen, .test_table_ren,
    .test_polarity, .test_bank_compare, .test_table_compare, .test_expect,
    .bank_mismatch      (current.bank_mismatch),
    .table_mismatch     (current.table_mismatch)
  );

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Registers without reset that both releases share start from one free value.
  // bank_dout_new and table_dout_new exist only in the current copy and start free, as do
  // pending_copy and scrub_word_addr. The current copy's write address starts at release
  // 2.2's table address, so a write that the power-up state makes goes to one address in both.
  // SETTLED also starts each capture register equal to its SRAM's output, the state
  // release 2.2 reaches after one clock, so that the check looks past power-up.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_current.table_write_addr == u_reference.table_addr);

      assume (u_reference.bank_men == u_current.bank_men);
      assume (u_reference.bank_wen == u_current.bank_wen);
      assume (u_reference.bank_ren == u_current.bank_ren);
      assume (u_reference.bank_addr == u_current.bank_addr);
      assume (u_reference.bank_din == u_current.bank_din);
      assume (u_reference.bank_q == u_current.bank_q);
      assume (u_reference.u_bank.u_core.read_data == u_current.u_bank.u_core.read_data);
      assume (u_reference.table_men == u_current.table_men);
      assume (u_reference.table_wen == u_current.table_wen);
      assume (u_reference.table_ren == u_current.table_ren);
      assume (u_reference.table_addr == u_current.table_addr);
      assume (u_reference.table_din == u_current.table_din);
      assume (u_reference.table_q == u_current.table_q);
      assume (u_reference.u_table.u_core.read_data == u_current.u_table.u_core.read_data);
      assume (u_reference.geometry_r2 == u_current.geometry_r2);
      assume (u_reference.geometry_zcell == u_current.geometry_zcell);
      assume (u_reference.geometry_toff == u_current.geometry_toff);
      assume (u_reference.photon_tcl == u_current.photon_tcl);
      assume (u_reference.photon_r2 == u_current.photon_r2);
      assume (u_reference.photon_zcell == u_current.photon_zcell);
      assume (u_reference.photon_zpnt == u_current.photon_zpnt);
      assume (u_reference.g_stage[4].time_q == u_current.g_stage[4].time_q);
      assume (u_reference.g_stage[5].time_q == u_current.g_stage[5].time_q);
      assume (u_reference.g_stage[6].time_q == u_current.g_stage[6].time_q);
      assume (u_reference.g_stage[7].time_q == u_current.g_stage[7].time_q);
      assume (u_reference.g_stage[4].zpnt_q == u_current.g_stage[4].zpnt_q);
      assume (u_reference.g_stage[5].zpnt_q == u_current.g_stage[5].zpnt_q);
      assume (u_reference.g_stage[6].zpnt_q == u_current.g_stage[6].zpnt_q);
      assume (u_reference.g_stage[7].zpnt_q == u_current.g_stage[7].zpnt_q);
`ifdef SETTLED
      assume (u_reference.bank_q == u_reference.u_bank.u_core.read_data);
      assume (u_reference.table_q == u_reference.u_table.u_core.read_data);
`endif
    end
  end

  // table slots and self-test, as the core drives them
  // A self-test write in a cycle with a lookup goes to the lookup's address in release 2.2 and
  // to the test's in the current copy. The self-test takes the table only once no lookup can
  // be formed, which the consumer miter proves with the self-test controller.
  always_comb begin
    assume (!(table_access_slot & ~port_phase));
    assume (!(scrub_slot & port_phase));
    assume (!(test_select & test_table_wen & (u_reference.lookup_now | u_current.lookup_now)));
  end

  // outputs
  always_comb begin
    assert (current.tbl_done == reference.tbl_done);
    assert (current.tbl_rdata == reference.tbl_rdata);
    assert (current.photon_valid == reference.photon_valid);
    assert (current.photon_tcl == reference.photon_tcl);
    assert (current.photon_r2 == reference.photon_r2);
    assert (current.photon_zcell == reference.photon_zcell);
    assert (current.photon_zpnt == reference.photon_zpnt);
    assert (current.photon_bank_corr == reference.photon_bank_corr);
    assert (current.photon_bank_uncorr == reference.photon_bank_uncorr);
    assert (current.photon_table_corr == reference.photon_table_corr);
    assert (current.photon_table_uncorr == reference.photon_table_uncorr);
    assert (current.scrub_corr == reference.scrub_corr);
    assert (current.scrub_uncorr == reference.scrub_uncorr);
    assert (current.bank_mismatch == reference.bank_mismatch);
    assert (current.table_mismatch == reference.table_mismatch);
  end

  // bank SRAM pins
  always_comb begin
    assert (u_current.bank_men == u_reference.bank_men);
    assert (u_current.bank_wen == u_reference.bank_wen);
    assert (u_current.bank_ren == u_reference.bank_ren);
    assert (u_current.bank_addr == u_reference.bank_addr);
    assert (u_current.bank_din == u_reference.bank_din);
  end

  // The current copy loads table_din and its write address in cycles without a write too,
  // so the table's pins are compared where the SRAM takes them.
  always_comb begin
    table_men_equal: assert (u_current.table_men == u_reference.table_men);
    if (u_reference.table_men) begin
      table_wen_equal: assert (u_current.table_wen == u_reference.table_wen);
      table_ren_equal: assert (u_current.table_ren == u_reference.table_ren);
      table_addr_equal: assert (u_current.table_pin_addr == u_reference.table_addr);
      if (u_reference.table_wen) begin
        table_din_equal: assert (u_current.table_din == u_reference.table_din);
      end
    end
  end

endmodule
