// Two lane memories compared where their outputs are used
//
// REFERENCE_LANE and DESIGN_LANE name the two lane modules, both fed the same inputs. In the
// consumer modes the register-port handshake of reg_file, its staged command and one self-test
// controller drive both lanes, as tof3_top wires them, and tbl_rdata is compared only where the
// register file loads it. With EVERY_CYCLE the lane inputs are all free and every output is
// compared in every cycle. REFERENCE_CURRENT says that the reference lane is the current one,
// with port_phase, rather than release 2.2's.
module lane_consumer_miter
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

  // register file and self-test run bit
  input  logic                     table_start,
  input  logic [1:0]               start_op,
  input  logic [TABLE_ADDR_W-1:0]  start_addr,
  input  logic [ECC_CODE_W-1:0]    start_wdata,
  input  logic                     start_here,
  input  logic                     other_done,
  input  logic                     bist_run,

  // lane inputs that the environment drives in the consumer modes
  input  logic                     free_tbl_req,
  input  logic [1:0]               free_tbl_op,
  input  logic [TABLE_ADDR_W-1:0]  free_tbl_addr,
  input  logic [ECC_CODE_W-1:0]    free_tbl_wdata,
  input  logic                     free_test_select,
  input  logic [TABLE_ADDR_W-1:0]  free_test_addr,
  input  logic                     free_test_bank_men,
  input  logic                     free_test_bank_wen,
  input  logic                     free_test_bank_ren,
  input  logic                     free_test_table_men,
  input  logic                     free_test_table_wen,
  input  logic                     free_test_table_ren,
  input  logic                     free_test_polarity,
  input  logic                     free_test_bank_compare,
  input  logic                     free_test_table_compare,
  input  logic                     free_test_expect,

  // read data of the free SRAM model
  input  logic [ECC_CODE_W-1:0]    bank_word,
  input  logic [ECC_CODE_W-1:0]    table_word
);

  localparam logic [1:0] OP_READ = 2'd3;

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
  outputs_t candidate;

  logic                    tbl_req;
  logic [1:0]              tbl_op;
  logic [TABLE_ADDR_W-1:0] tbl_addr;
  logic [ECC_CODE_W-1:0]   tbl_wdata;
  logic                    test_select;
  logic [TABLE_ADDR_W-1:0] test_addr;
  logic                    test_bank_men;
  logic                    test_bank_wen;
  logic                    test_bank_ren;
  logic                    test_table_men;
  logic                    test_table_wen;
  logic                    test_table_ren;
  logic                    test_polarity;
  logic                    test_bank_compare;
  logic                    test_table_compare;
  logic                    test_expect;

`ifdef EVERY_CYCLE
  assign tbl_req = free_tbl_req;
  assign tbl_op = free_tbl_op;
  assign tbl_addr = free_tbl_addr;
  assign tbl_wdata = free_tbl_wdata;
  assign test_select = free_test_select;
  assign test_addr = free_test_addr;
  assign test_bank_men = free_test_bank_men;
  assign test_bank_wen = free_test_bank_wen;
  assign test_bank_ren = free_test_bank_ren;
  assign test_table_men = free_test_table_men;
  assign test_table_wen = free_test_table_wen;
  assign test_table_ren = free_test_table_ren;
  assign test_polarity = free_test_polarity;
  assign test_bank_compare = free_test_bank_compare;
  assign test_table_compare = free_test_table_compare;
  assign test_expect = free_test_expect;
`else
  // register-port handshake, as in reg_file
  // start_here says whether the command is for this lane. A command for another lane only
  // keeps the port busy until that lane answers (other_done).
  logic table_busy;
  logic port_here;
  logic port_req;
  logic port_done;

  assign port_done = reference.tbl_done | (~port_here & other_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
      table_busy <= 1'b0;
      port_here <= 1'b0;
    end else begin
      port_req <= table_start;

      if (table_start) begin
        table_busy <= 1'b1;
        port_here <= start_here;
      end else if (port_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // staged command, without reset
  always_ff @(posedge clk) begin
    if (table_start) begin
      tbl_op <= start_op;
      tbl_addr <= start_addr;
      tbl_wdata <= start_wdata;
    end
  end

  assign tbl_req = port_req & port_here;

  mbist u_mbist (
    .clk,
    .rst_n,
    .bist_run,
    .test_select,
    .test_addr,
    .test_bank_men,
    .test_bank_wen,
    .test_bank_ren,
    .test_table_men,
    .test_table_wen,
    .test_table_ren,
    .test_polarity,
    .test_bank_compare,
    .test_table_compare,
    .test_expect,
    .compare_addr(),
    .compare_step(),
    .march_end   (),
    .test_end    ()
  );
`endif

  `REFERENCE_LANE u_reference (
    .clk, .rst_n, .test_enable(1'b0),
    .bank_write, .bank_write_addr, .write_valid, .write_word,
    .bank_read, .bank_read_valid, .bank_read_addr,
    .table_access_slot, .scrub_slot,
`ifdef REFERENCE_CURRENT
    .port_phase,
`endif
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

  `DESIGN_LANE u_design (
    .clk, .rst_n, .test_enable(1'b0),
    .bank_write, .bank_write_addr, .write_valid, .write_word,
    .bank_read, .bank_read_valid, .bank_read_addr,
    .table_access_slot, .scrub_slot, .port_phase,
    .tbl_req, .tbl_op, .tbl_addr, .tbl_wdata,
    .tbl_done           (candidate.tbl_done),
    .tbl_rdata          (candidate.tbl_rdata),
    .photon_valid       (candidate.photon_valid),
    .photon_tcl         (candidate.photon_tcl),
    .photon_r2          (candidate.photon_r2),
    .photon_zcell       (candidate.photon_zcell),
    .photon_zpnt        (candidate.photon_zpnt),
    .photon_bank_corr   (candidate.photon_bank_corr),
    .photon_bank_uncorr (candidate.photon_bank_uncorr),
    .photon_table_corr  (candidate.photon_table_corr),
    .photon_table_uncorr(candidate.photon_table_uncorr),
    .scrub_corr         (candidate.scrub_corr),
    .scrub_uncorr       (candidate.scrub_uncorr),
    .test_select, .test_addr,
    .test_bank_men, .test_bank_wen, .test_bank_ren,
    .test_table_men, .test_table_wen, .test_table_ren,
    .test_polarity, .test_bank_compare, .test_table_compare, .test_expect,
    .bank_mismatch      (candidate.bank_mismatch),
    .table_mismatch     (candidate.table_mismatch)
  );

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Registers without reset that both lanes share start from one free value. The capture
  // flags bank_dout_new and table_dout_new start free in each lane that has them, and so do
  // pending_copy and scrub_word_addr against release 2.2's lane. The write address starts at
  // release 2.2's table address, so a write that the power-up state makes goes to one address
  // in both.
  always_comb begin
    if (!started) begin
      assume (!rst_n);

      assume (u_reference.bank_men == u_design.bank_men);
      assume (u_reference.bank_wen == u_design.bank_wen);
      assume (u_reference.bank_ren == u_design.bank_ren);
      assume (u_reference.bank_addr == u_design.bank_addr);
      assume (u_reference.bank_din == u_design.bank_din);
      assume (u_reference.bank_q == u_design.bank_q);
      assume (u_reference.u_bank.u_core.read_data == u_design.u_bank.u_core.read_data);
      assume (u_reference.table_men == u_design.table_men);
      assume (u_reference.table_wen == u_design.table_wen);
      assume (u_reference.table_ren == u_design.table_ren);
      assume (u_reference.table_addr == u_design.table_addr);
      assume (u_reference.table_din == u_design.table_din);
      assume (u_reference.table_q == u_design.table_q);
      assume (u_reference.u_table.u_core.read_data == u_design.u_table.u_core.read_data);
      assume (u_reference.geometry_r2 == u_design.geometry_r2);
      assume (u_reference.geometry_zcell == u_design.geometry_zcell);
      assume (u_reference.geometry_toff == u_design.geometry_toff);
      assume (u_reference.photon_tcl == u_design.photon_tcl);
      assume (u_reference.photon_r2 == u_design.photon_r2);
      assume (u_reference.photon_zcell == u_design.photon_zcell);
      assume (u_reference.photon_zpnt == u_design.photon_zpnt);
      assume (u_reference.g_stage[4].time_q == u_design.g_stage[4].time_q);
      assume (u_reference.g_stage[4].zpnt_q == u_design.g_stage[4].zpnt_q);
      assume (u_reference.g_stage[5].time_q == u_design.g_stage[5].time_q);
      assume (u_reference.g_stage[5].zpnt_q == u_design.g_stage[5].zpnt_q);
      assume (u_reference.g_stage[6].time_q == u_design.g_stage[6].time_q);
      assume (u_reference.g_stage[6].zpnt_q == u_design.g_stage[6].zpnt_q);
      assume (u_reference.g_stage[7].time_q == u_design.g_stage[7].time_q);
      assume (u_reference.g_stage[7].zpnt_q == u_design.g_stage[7].zpnt_q);
`ifdef REFERENCE_CURRENT
      assume (u_reference.pending_copy == u_design.pending_copy);
      assume (u_reference.scrub_word_addr == u_design.scrub_word_addr);
      assume (u_reference.table_write_addr == u_design.table_write_addr);
`else
      assume (u_design.table_write_addr == u_reference.table_addr);
`endif
    end
  end

  // xing_ctrl's table slots, the register port's in the port phase and the scrub's outside it
  always_comb begin
    assume (!(table_access_slot & ~port_phase));
    assume (!(scrub_slot & port_phase));
  end

`ifdef EVERY_CYCLE
  // A self-test write in a cycle with a lookup goes to the lookup's address in release 2.2 and
  // to the test's in the current lane. The consumer modes prove that the self-test takes the
  // table only once no lookup can be formed.
  always_comb begin
    assume (!(test_select & test_table_wen & (u_reference.lookup_now | u_design.lookup_now)));
  end
`endif

`ifndef EVERY_CYCLE
  // What tof3_top guarantees the lanes. Each line is proved on its own unit by the tasks of
  // lane_consumer_units.sby.
  logic bist_run_last;

  always_ff @(posedge clk) begin
    bist_run_last <= bist_run;
  end

  always_comb begin
    // reg_file, behind the bridge's one access at a time
    assume (!(table_start & (table_busy | bist_run)));
    assume (!(bist_run & ~bist_run_last & table_busy));

    // xing_ctrl
    assume (!(bist_run & bank_read & bank_read_valid));
    assume (!(bist_run & scrub_slot));
  end


  // register-port reads of this lane, recorded at the access
  logic [3:1] read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= {read_issued[2:1], u_design.access_now & (tbl_op == OP_READ)};
    end
  end

  // reg_file's load enable of the read-back registers, whose own operation flag equals the
  // staged tbl_op while a command is open
  logic readback_load;

  assign readback_load = table_busy & port_done & (tbl_op == OP_READ);
`endif

  // outputs
  always_comb begin
    tbl_done_equal: assert (candidate.tbl_done == reference.tbl_done);
`ifdef EVERY_CYCLE
    tbl_rdata_equal: assert (candidate.tbl_rdata == reference.tbl_rdata);
`else
    // The register file takes this lane's tbl_rdata only when the lane itself is done.
    readback_is_read: assert (!(readback_load & reference.tbl_done & ~read_issued[3]));
    tbl_rdata_at_read: assert (!(readback_load & reference.tbl_done & read_issued[3])
                               || candidate.tbl_rdata == reference.tbl_rdata);
`endif
    photon_valid_equal: assert (candidate.photon_valid == reference.photon_valid);
    photon_tcl_equal: assert (candidate.photon_tcl == reference.photon_tcl);
    photon_r2_equal: assert (candidate.photon_r2 == reference.photon_r2);
    photon_zcell_equal: assert (candidate.photon_zcell == reference.photon_zcell);
    photon_zpnt_equal: assert (candidate.photon_zpnt == reference.photon_zpnt);
    photon_bank_corr_equal: assert (candidate.photon_bank_corr == reference.photon_bank_corr);
    photon_bank_uncorr_equal: assert (candidate.photon_bank_uncorr == reference.photon_bank_uncorr);
    photon_table_corr_equal: assert (candidate.photon_table_corr == reference.photon_table_corr);
    photon_table_uncorr_equal: assert (candidate.photon_table_uncorr == reference.photon_table_uncorr);
    scrub_corr_equal: assert (candidate.scrub_corr == reference.scrub_corr);
    scrub_uncorr_equal: assert (candidate.scrub_uncorr == reference.scrub_uncorr);

    // Both flags are low outside the controller's compares in either lane, so comparing
    // them in every cycle is the same as comparing them at the compares.
    bank_mismatch_equal: assert (candidate.bank_mismatch == reference.bank_mismatch);
    table_mismatch_equal: assert (candidate.table_mismatch == reference.table_mismatch);
  end

  // bank SRAM pins
  always_comb begin
    assert (u_design.bank_men == u_reference.bank_men);
    assert (u_design.bank_wen == u_reference.bank_wen);
    assert (u_design.bank_ren == u_reference.bank_ren);
    assert (u_design.bank_addr == u_reference.bank_addr);
    assert (u_design.bank_din == u_reference.bank_din);
  end

  // The current lane loads table_din and its write address in cycles without a write too, so
  // the table's pins are compared where the SRAM takes them.
  logic [TABLE_ADDR_W-1:0] reference_pin_addr;

`ifdef REFERENCE_CURRENT
  assign reference_pin_addr = u_reference.table_pin_addr;
`else
  assign reference_pin_addr = u_reference.table_addr;
`endif

  always_comb begin
    table_men_equal: assert (u_design.table_men == u_reference.table_men);
    if (u_reference.table_men) begin
      table_wen_equal: assert (u_design.table_wen == u_reference.table_wen);
      table_ren_equal: assert (u_design.table_ren == u_reference.table_ren);
      table_addr_equal: assert (u_design.table_pin_addr == reference_pin_addr);
      if (u_reference.table_wen) begin
        table_din_equal: assert (u_design.table_din == u_reference.table_din);
      end
    end
  end

  // Invariants for the induction
  // With OUTPUTS_ONLY (the fault copies) only the outputs and SRAM pins above are checked, so
  // a fault run fails on an output, not on one of these.
`ifndef OUTPUTS_ONLY
  // Every register that both lanes share holds the same value in both, except the capture
  // registers, which agree once their SRAM has been read after power-up.
  logic bank_read_last = 1'b0;
  logic table_read_last = 1'b0;
  logic bank_read_seen = 1'b0;
  logic table_read_seen = 1'b0;

  always_ff @(posedge clk) begin
    bank_read_last <= u_design.bank_men & u_design.bank_ren;
    table_read_last <= u_design.table_men & u_design.table_ren;
    bank_read_seen <= bank_read_seen | bank_read_last;
    table_read_seen <= table_read_seen | table_read_last;
  end

  // A capture register, gated or not, holds its SRAM's output once a read has been captured
  // and no read is on its way out of the SRAM. A gated copy's load enable is the read of the
  // cycle before.
`define CAPTURE_HOLDS(lane) \
    assert (!(started & bank_read_seen & ~bank_read_last) \
            || lane.bank_q == lane.u_bank.u_core.read_data); \
    assert (!(started & table_read_seen & ~table_read_last) \
            || lane.table_q == lane.u_table.u_core.read_data);
`define CAPTURE_ENABLE(lane) \
    assert (!started || lane.bank_dout_new == bank_read_last); \
    assert (!started || lane.table_dout_new == table_read_last);

  // A register-port write finds its load enable set, and a write-back finds the address of its
  // own scrub read.
`define WRITE_SOURCES(lane) \
    assert (!lane.access_pending || lane.pending_copy); \
    assert (!(|lane.table_scrub) || lane.scrub_word_addr == lane.scrub_addr);

  always_comb begin
    assert (u_design.u_bank.u_core.read_data == u_reference.u_bank.u_core.read_data);
    assert (u_design.u_table.u_core.read_data == u_reference.u_table.u_core.read_data);
`ifdef EVERY_CYCLE
    assert (u_design.bank_q == u_reference.bank_q);
    assert (u_design.table_q == u_reference.table_q);
`else
    assert (!bank_read_seen || u_design.bank_q == u_reference.bank_q);
    assert (!table_read_seen || u_design.table_q == u_reference.table_q);
    `CAPTURE_HOLDS(u_design)
    `CAPTURE_HOLDS(u_reference)
`ifdef DESIGN_GATED
    `CAPTURE_ENABLE(u_design)
`endif
`ifdef REFERENCE_GATED
    `CAPTURE_ENABLE(u_reference)
`endif
`endif
    assert (u_design.read_live == u_reference.read_live);
    assert (u_design.stage_ok == u_reference.stage_ok);
    assert (u_design.stage_bank_corr == u_reference.stage_bank_corr);
    assert (u_design.stage_bank_uncorr == u_reference.stage_bank_uncorr);
    assert (u_design.table_lookup == u_reference.table_lookup);
    assert (u_design.table_access == u_reference.table_access);
    assert (u_design.table_scrub == u_reference.table_scrub);
    assert (u_design.access_pending == u_reference.access_pending);
    assert (u_design.scrub_addr == u_reference.scrub_addr);
`ifdef REFERENCE_CURRENT
    assert (u_design.scrub_intact == u_reference.scrub_intact);
    `WRITE_SOURCES(u_reference)
`else
    // Release 2.2's flag has the opposite sense and resets to the other value, so the two
    // agree from a scrub read to the next reset, and while a scrub read is in flight.
    assert (!(|u_design.table_scrub) || u_design.scrub_intact == ~u_reference.scrub_cancel);
`endif
    `WRITE_SOURCES(u_design)
    assert (u_design.geometry_corr == u_reference.geometry_corr);
    assert (u_design.geometry_uncorr == u_reference.geometry_uncorr);
    assert (u_design.geometry_r2 == u_reference.geometry_r2);
    assert (u_design.geometry_zcell == u_reference.geometry_zcell);
    assert (u_design.geometry_toff == u_reference.geometry_toff);
    assert (u_design.g_stage[4].time_q == u_reference.g_stage[4].time_q);
    assert (u_design.g_stage[4].zpnt_q == u_reference.g_stage[4].zpnt_q);
    assert (u_design.g_stage[5].time_q == u_reference.g_stage[5].time_q);
    assert (u_design.g_stage[5].zpnt_q == u_reference.g_stage[5].zpnt_q);
    assert (u_design.g_stage[6].time_q == u_reference.g_stage[6].time_q);
    assert (u_design.g_stage[6].zpnt_q == u_reference.g_stage[6].zpnt_q);
    assert (u_design.g_stage[7].time_q == u_reference.g_stage[7].time_q);
    assert (u_design.g_stage[7].zpnt_q == u_reference.g_stage[7].zpnt_q);
  end

`ifndef EVERY_CYCLE
  // consecutive cycles of bist_run, up to three
  logic [1:0] run_count = 2'd0;

  always_ff @(posedge clk) begin
    run_count <= !bist_run ? 2'd0 : (run_count == 2'd3) ? 2'd3 : run_count + 2'd1;
  end

  localparam logic [TABLE_ADDR_W-1:0] WAIT_ADDR = TABLE_ADDR_W'(TABLE_DEPTH - BIST_WAIT);
  localparam int MSB = TABLE_ADDR_W - 1;

  always_comb begin
    // an access of this lane is one the register file waits for, one at a time
    assert (!((tbl_req | u_design.access_pending | (|u_design.table_access)) & ~(table_busy & port_here)));
    assert (!(table_busy & bist_run));
    assert (!port_req || table_busy);
    assert ((32'(tbl_req) + 32'(u_design.access_pending) + 32'(u_design.table_access[1])
             + 32'(u_design.table_access[2]) + 32'(u_design.table_access[3])) <= 32'd1);
    assert (read_issued == (u_design.table_access & {3{tbl_op == OP_READ}}));

    // The self-test takes the SRAMs 16 cycles after bist_run rises, by which time no bank
    // read of the schedule is left in the lane.
    assert (u_mbist.active || u_mbist.address >= WAIT_ADDR);
    assert (!u_mbist.active || run_count == 2'd3);
    assert (!(~u_mbist.active & (u_mbist.address >= WAIT_ADDR + 1)) || run_count >= 2'd1);
    assert (!(~u_mbist.active & (u_mbist.address >= WAIT_ADDR + 2)) || run_count >= 2'd2);
    assert (!(~u_mbist.active & (u_mbist.address >= WAIT_ADDR + 3)) || run_count == 2'd3);
    assert (!u_design.read_live[1] || run_count < 2'd1);
    assert (!u_design.read_live[2] || run_count < 2'd2);
    assert (!u_design.read_live[3] || run_count < 2'd3);

    // every read on its way to a use of the capture register was made
    assert (!u_design.read_live[1] || (u_design.bank_men & u_design.bank_ren));
    assert (!u_design.read_live[2] || bank_read_last);
    assert (!u_design.read_live[3] || bank_read_seen);
    assert (!(u_design.table_lookup[1] | u_design.table_scrub[1] | read_issued[1])
            || (u_design.table_men & u_design.table_ren));
    assert (!(u_design.table_lookup[2] | u_design.table_scrub[2] | read_issued[2])
            || table_read_last);
    assert (!(u_design.table_lookup[3] | u_design.table_scrub[3] | read_issued[3])
            || table_read_seen);
    assert (!u_mbist.read_live[1] || (u_design.table_men & u_design.table_ren
            & (u_mbist.read_addr[1][MSB] | (u_design.bank_men & u_design.bank_ren))));
    assert (!u_mbist.read_live[2] || (table_read_last
            & (u_mbist.read_addr[2][MSB] | bank_read_last)));
    assert (!u_mbist.read_live[3] || (table_read_seen
            & (u_mbist.read_addr[3][MSB] | bank_read_seen)));
  end
`endif
`endif

endmodule

`ifdef TEST_ONLY
// Runs of the self-test's compares: after the reset cycle the self-test runs, the core stays
// out of reset, every other input is 0 and every SRAM read returns 0, so a run reaches the
// first compare, about 530 cycles on, in reasonable time. Only the power-up state is free.
// This narrows the inputs and is used only to find a failure, beside a control run.
module lane_consumer_test
  import tof_pkg::*;
(
  input logic clk
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  lane_consumer_miter u_miter (
    .clk,
    .rst_n                  (started),
    .bank_write             (1'b0),
    .bank_write_addr        ('0),
    .write_valid            (1'b0),
    .write_word             ('0),
    .bank_read              (1'b0),
    .bank_read_valid        (1'b0),
    .bank_read_addr         ('0),
    .table_access_slot      (1'b0),
    .scrub_slot             (1'b0),
    .port_phase             (1'b0),
    .table_start            (1'b0),
    .start_op               ('0),
    .start_addr             ('0),
    .start_wdata            ('0),
    .start_here             (1'b0),
    .other_done             (1'b0),
    .bist_run               (started),
    .free_tbl_req           (1'b0),
    .free_tbl_op            ('0),
    .free_tbl_addr          ('0),
    .free_tbl_wdata         ('0),
    .free_test_select       (1'b0),
    .free_test_addr         ('0),
    .free_test_bank_men     (1'b0),
    .free_test_bank_wen     (1'b0),
    .free_test_bank_ren     (1'b0),
    .free_test_table_men    (1'b0),
    .free_test_table_wen    (1'b0),
    .free_test_table_ren    (1'b0),
    .free_test_polarity     (1'b0),
    .free_test_bank_compare (1'b0),
    .free_test_table_compare(1'b0),
    .free_test_expect       (1'b0),
    .bank_word              ('0),
    .table_word             ('0)
  );

endmodule
`endif
