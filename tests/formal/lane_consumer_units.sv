// The lane inputs that tof3_top guarantees, each proved on the unit that drives them

// The schedule makes no bank read and no scrub slot while the self-test runs. The register
// port's table slot lies in the port phase and the scrub slot outside it.
module xing_ctrl_guard
  import tof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cl_first_q,
  input  logic                    vx_first_q,
  input  logic                    cfg_run,
  input  logic                    cfg_scrub,
  input  logic [BANK_ADDR_W-1:0]  cfg_d,
  input  logic                    bist_run,
  input  logic [N_LANES-1:0]      photon_valid,
  input  logic [N_LANES-1:0]      photon_bank_corr,
  input  logic [N_LANES-1:0]      photon_bank_uncorr,
  input  logic [N_LANES-1:0]      photon_table_corr,
  input  logic [N_LANES-1:0]      photon_table_uncorr,
  input  logic [N_LANES-1:0]      scrub_corr,
  input  logic [N_LANES-1:0]      scrub_uncorr
);

  logic bank_read;
  logic bank_read_valid;
  logic table_access_slot;
  logic scrub_slot;
  logic port_phase;

  xing_ctrl u_xing_ctrl (
    .clk, .rst_n, .test_enable(1'b0),
    .cl_first_q, .vx_first_q, .cfg_run, .cfg_scrub, .cfg_d, .bist_run,
    .cl_restart(), .bank_write(), .bank_write_addr(),
    .bank_read, .bank_read_valid, .bank_read_addr(),
    .table_access_slot, .scrub_slot, .port_phase, .photon_load(),
    .photon_valid, .photon_bank_corr, .photon_bank_uncorr,
    .photon_table_corr, .photon_table_uncorr, .scrub_corr, .scrub_uncorr,
    .tile_vx_first(), .side_valid(), .side_xing(), .side_status(), .side_lane_valid(),
    .ev_cl_disagree(), .ev_vx_disagree(), .ev_cl_realign(), .ev_vx_realign(),
    .ev_corr_n(), .ev_uncorr_n()
  );

  always_comb begin
    no_bank_read_in_test: assert (!(bist_run & bank_read & bank_read_valid));
    no_scrub_in_test: assert (!(bist_run & scrub_slot));
  end

  // port_phase has no reset and holds its power-up value in the first cycle, in which the
  // miters hold the core reset and the slots are low.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started || !rst_n) begin
      access_in_port_phase: assert (!(table_access_slot & ~port_phase));
      scrub_outside_port_phase: assert (!(scrub_slot & port_phase));
    end
  end

endmodule

// A table command starts only while no other one is open and no self-test runs, and the
// self-test starts only while no table command is open. tbl_req follows the command as the
// lane miter's copy of the handshake has it, and tbl_op, tbl_addr and tbl_wdata change only at
// the edge after a command starts, through a core reset too. The read-back takes the staged
// operation while a command is open. The bridge passes one access at a time
// (reg_bridge_guard), which is this proof's assumption.
module reg_file_guard
  import tof_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_req,
  input  logic                    core_we,
  input  logic [REG_ADDR_W-1:0]   core_addr,
  input  logic [REG_DATA_W-1:0]   core_wdata,
  input  logic                    tbl_done,
  input  logic [ECC_CODE_W-1:0]   tbl_rdata,
  input  logic                    ev_cl_disagree,
  input  logic                    ev_vx_disagree,
  input  logic                    ev_cl_realign,
  input  logic                    ev_vx_realign,
  input  logic [3:0]              ev_corr_n,
  input  logic [3:0]              ev_uncorr_n,
  input  logic                    bist_test_end,
  input  logic                    bist_march_end,
  input  logic [N_LANES-1:0]      bank_mismatch,
  input  logic [N_LANES-1:0]      table_mismatch,
  input  logic [TABLE_ADDR_W-1:0] compare_addr,
  input  logic [BIST_STEP_W-1:0]  compare_step
);

  logic                    core_done;
  logic                    tbl_req;
  logic [1:0]              tbl_op;
  logic [TABLE_ADDR_W-1:0] tbl_addr;
  logic [ECC_CODE_W-1:0]   tbl_wdata;
  logic                    bist_run;

  reg_file u_reg_file (
    .clk, .rst_n, .test_enable(1'b0),
    .core_req, .core_we, .core_addr, .core_wdata, .core_done, .core_rdata(),
    .cfg_run(), .cfg_scrub(), .cfg_veto(), .cfg_d(), .cfg_wt(), .cfg_wz(), .cfg_shift(),
    .cfg_thr_chi2(), .cfg_thr_dt(),
    .tbl_req, .tbl_op, .tbl_lane(), .tbl_addr, .tbl_wdata, .tbl_done, .tbl_rdata,
    .ev_cl_disagree, .ev_vx_disagree, .ev_cl_realign, .ev_vx_realign, .ev_corr_n, .ev_uncorr_n,
    .bist_run, .bist_test_end, .bist_march_end, .bank_mismatch, .table_mismatch,
    .compare_addr, .compare_step
  );

  // the bridge's open access
  logic open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (core_req) begin
      open <= 1'b1;
    end else if (core_done) begin
      open <= 1'b0;
    end
  end

  always_comb begin
    assume (!(core_req & open));
  end

  logic                    started = 1'b0;
  logic                    bist_run_last;
  logic                    table_start_last;
  logic [1:0]              tbl_op_last;
  logic [TABLE_ADDR_W-1:0] tbl_addr_last;
  logic [ECC_CODE_W-1:0]   tbl_wdata_last;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    bist_run_last <= bist_run;
    table_start_last <= u_reg_file.table_start;
    tbl_op_last <= tbl_op;
    tbl_addr_last <= tbl_addr;
    tbl_wdata_last <= tbl_wdata;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    start_when_free: assert (!(u_reg_file.table_start & (u_reg_file.table_busy | bist_run)));
    test_when_free: assert (!(started & bist_run & ~bist_run_last & u_reg_file.table_busy));
    command_held: assert (!(started & ~table_start_last
                            & ({tbl_op, tbl_addr, tbl_wdata} != {tbl_op_last, tbl_addr_last, tbl_wdata_last})));
    request_follows_start: assert (!(started & rst_n & (tbl_req != table_start_last)));
    readback_op: assert (!(u_reg_file.table_busy & (u_reg_file.table_op != tbl_op)));

    // induction
    assert (!(u_reg_file.table_busy & ~open));
  end

endmodule

// The bridge starts no access in the core while its last one is unanswered. Both resets
// enter through the top's reset synchronizers, as tof3_top wires them with test_mode low,
// and the raw reset pins are free. With CLOCK_RATIO, cfg_clk rises only after at least
// CLOCK_RATIO rising edges of clk since its last rise; the interface's clocks (8.316 ns and
// 50 ns) give six. The two clocks have any phase. With ANSWER_CHECK the guarantees checked are
// instead that the read data never changes while a completion is on its way to reg_rdata, and
// the held fields never while the core may sample them.
module reg_bridge_guard
  import tof_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_done,
  input  logic [REG_DATA_W-1:0] core_rdata
);

  logic core_req;
  logic answer_done;
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (1'b0),
    .rst_n_sync(cfg_core_rst_n)
  );

  reg_bridge u_reg_bridge (
    .cfg_clk, .cfg_rst_n(cfg_core_rst_n), .reg_req, .reg_we, .reg_addr, .reg_wdata,
    .reg_ack(), .reg_rdata(),
    .clk, .rst_n(core_rst_n), .core_req, .core_we(), .core_addr(), .core_wdata(),
    .core_done(answer_done), .core_rdata
  );

  // With DONE_AFTER_REQUEST the register file's answer comes at a clk edge after it took the
  // request, at any later edge, and a core reset forgets the request. Otherwise core_done is free.
`ifdef DONE_AFTER_REQUEST
  logic asked;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      asked <= 1'b0;
    end else if (core_req) begin
      asked <= 1'b1;
    end else if (answer_done) begin
      asked <= 1'b0;
    end
  end

  assign answer_done = core_done & asked;
`else
  assign answer_done = core_done;
`endif

  // both resets held at power-up, up to the first configuration clock
  logic started = 1'b0;

  always_ff @(posedge cfg_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!cfg_rst_n & !rst_n);
    end
  end

`ifdef CLOCK_RATIO
  clock_ratio u_clock_ratio (
    .fast_clk(clk),
    .slow_clk(cfg_clk)
  );
`endif

  // The host keeps the four-phase handshake of the interface's register port: once the
  // macro has taken reg_req in, the host holds it until reg_ack rises, and it raises it again
  // only once reg_ack is low. A configuration reset clears the registered request, after
  // which the host may drop it.
  always_comb begin
    assume (!(u_reg_bridge.req_pin & ~reg_req & ~u_reg_bridge.reg_ack));
    assume (!(~u_reg_bridge.req_pin & reg_req & u_reg_bridge.reg_ack));
  end

`ifdef ANSWER_CHECK
  // A completion is on its way to reg_rdata from the acknowledge's first synchronizer stage
  // until the configuration side drops the request. The core samples the held fields at the
  // rise of the synchronized request, which may come from the request's first stage on.
  // The checker is read apart from this file, so its width stays at 64 and values are widened.
  steady_while u_answer_steady (
    .value (64'(u_reg_bridge.read_data)),
    .taken (u_reg_bridge.request & (u_reg_bridge.u_ack_sync.stage1 | u_reg_bridge.ack_seen))
  );

  steady_while u_held_steady (
    .value (64'({u_reg_bridge.held_we, u_reg_bridge.held_addr, u_reg_bridge.held_wdata})),
    .taken (u_reg_bridge.u_request_sync.stage1 | u_reg_bridge.request_seen)
  );
`else
  always_comb begin
    one_access: assert (!(core_req & u_reg_bridge.busy));
  end
`endif

endmodule
