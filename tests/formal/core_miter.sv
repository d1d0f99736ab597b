// Release 2.2 crossing control, reduction and output register against the current ones
module core_miter
  import tof_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               cl_first_q,
  input  logic                               vx_first_q,
  input  logic                               cfg_run,
  input  logic                               cfg_scrub,
  input  logic [BANK_ADDR_W-1:0]             cfg_d,
  input  logic                               bist_run,
  input  logic                               cfg_veto,
  input  logic [CHI2_W-1:0]                  cfg_thr_chi2,
  input  logic [RESID_W-1:0]                 cfg_thr_dt,

  input  logic [N_LANES-1:0]                 photon_valid,
  input  logic [N_LANES-1:0]                 photon_bank_corr,
  input  logic [N_LANES-1:0]                 photon_bank_uncorr,
  input  logic [N_LANES-1:0]                 photon_table_corr,
  input  logic [N_LANES-1:0]                 photon_table_uncorr,
  input  logic [N_LANES-1:0]                 scrub_corr,
  input  logic [N_LANES-1:0]                 scrub_uncorr,

  input  logic [N_TILES-1:0]                 pr_valid,
  input  logic [N_TILES*N_LANES-1:0]         pr_hit,
  input  logic [N_TILES*N_LANES*CHI2_W-1:0]  pr_chi2,
  input  logic [N_TILES*N_LANES*SLOT_W-1:0]  pr_slot,
  input  logic [N_TILES*N_LANES*RESID_W-1:0] pr_resid
);

  typedef struct packed {
    logic                   cl_restart;
    logic                   bank_write;
    logic [BANK_ADDR_W-1:0] bank_write_addr;
    logic                   bank_read;
    logic                   bank_read_valid;
    logic [BANK_ADDR_W-1:0] bank_read_addr;
    logic                   table_access_slot;
    logic                   scrub_slot;
    logic                   photon_load;
    logic                   tile_vx_first;
    logic                   ev_cl_disagree;
    logic                   ev_vx_disagree;
    logic                   ev_cl_realign;
    logic                   ev_vx_realign;
    logic [3:0]             ev_corr_n;
    logic [3:0]             ev_uncorr_n;
  } control_t;

  typedef struct packed {
    logic                side_valid;
    logic [XING_W-1:0]   side_xing;
    logic [STATUS_W-1:0] side_status;
    logic [N_LANES-1:0]  side_lane_valid;
  } side_t;

  typedef struct packed {
    control_t         control;
    side_t            side;
    logic             result_valid;
    logic [RES_W-1:0] result_data;
    logic             res_valid;
    logic [RES_W-1:0] res_data;
  } core_t;

  core_t reference;
  core_t current;

  // release 2.2
  xing_ctrl_r22 u_reference_xing (
    .clk, .rst_n, .test_enable(1'b0),
    .cl_first_q, .vx_first_q, .cfg_run, .cfg_scrub, .cfg_d, .bist_run,
    .cl_restart         (reference.control.cl_restart),
    .bank_write         (reference.control.bank_write),
    .bank_write_addr    (reference.control.bank_write_addr),
    .bank_read          (reference.control.bank_read),
    .bank_read_valid    (reference.control.bank_read_valid),
    .bank_read_addr     (reference.control.bank_read_addr),
    .table_access_slot  (reference.control.table_access_slot),
    .scrub_slot         (reference.control.scrub_slot),
    .photon_load        (reference.control.photon_load),
    .photon_valid, .photon_bank_corr, .photon_bank_uncorr,
    .photon_table_corr, .photon_table_uncorr, .scrub_corr, .scrub_uncorr,
    .tile_vx_first      (reference.control.tile_vx_first),
    .side_valid         (reference.side.side_valid),
    .side_xing          (reference.side.side_xing),
    .side_status        (reference.side.side_status),
    .side_lane_valid    (reference.side.side_lane_valid),
    .ev_cl_disagree     (reference.control.ev_cl_disagree),
    .ev_vx_disagree     (reference.control.ev_vx_disagree),
    .ev_cl_realign      (reference.control.ev_cl_realign),
    .ev_vx_realign      (reference.control.ev_vx_realign),
    .ev_corr_n          (reference.control.ev_corr_n),
    .ev_uncorr_n        (reference.control.ev_uncorr_n)
  );

  reduce_r22 u_reference_reduce (
    .clk, .rst_n, .test_enable(1'b0),
    .pr_valid, .pr_hit, .pr_chi2, .pr_slot, .pr_resid,
    .side_valid     (reference.side.side_valid),
    .side_xing      (reference.side.side_xing),
    .side_status    (reference.side.side_status),
    .side_lane_valid(reference.side.side_lane_valid),
    .cfg_thr_chi2, .cfg_thr_dt,
    .result_valid   (reference.result_valid),
    .result_data    (reference.result_data)
  );

  out_stage u_reference_out (
    .clk, .rst_n,
    .result_valid(reference.result_valid),
    .result_data (reference.result_data),
    .cfg_veto,
    .res_valid   (reference.res_valid),
    .res_data    (reference.res_data)
  );

  // current
  // Release 2.2 has no port_phase, so it is left open here. What the lanes take from it is
  // proved on xing_ctrl alone, by the xing unit task of the consumer checks.
  xing_ctrl u_current_xing (
    .clk, .rst_n, .test_enable(1'b0),
    .cl_first_q, .vx_first_q, .cfg_run, .cfg_scrub, .cfg_d, .bist_run,
    .cl_restart         (current.control.cl_restart),
    .bank_write         (current.control.bank_write),
    .bank_write_addr    (current.control.bank_write_addr),
    .bank_read          (current.control.bank_read),
    .bank_read_valid    (current.control.bank_read_valid),
    .bank_read_addr     (current.control.bank_read_addr),
    .table_access_slot  (current.control.table_access_slot),
    .scrub_slot         (current.control.scrub_slot),
    .port_phase         (),
    .photon_load        (current.control.photon_load),
    .photon_valid, .photon_bank_corr, .photon_bank_uncorr,
    .photon_table_corr, .photon_table_uncorr, .scrub_corr, .scrub_uncorr,
    .tile_vx_first      (current.control.tile_vx_first),
    .side_valid         (current.side.side_valid),
    .side_xing          (current.side.side_xing),
    .side_status        (current.side.side_status),
    .side_lane_valid    (current.side.side_lane_valid),
    .ev_cl_disagree     (current.control.ev_cl_disagree),
    .ev_vx_disagree     (current.control.ev_vx_disagree),
    .ev_cl_realign      (current.control.ev_cl_realign),
    .ev_vx_realign      (current.control.ev_vx_realign),
    .ev_corr_n          (current.control.ev_corr_n),
    .ev_uncorr_n        (current.control.ev_uncorr_n)
  );

  reduce u_current_reduce (
    .clk, .rst_n, .test_enable(1'b0),
    .pr_valid, .pr_hit, .pr_chi2, .pr_slot, .pr_resid,
    .side_valid     (current.side.side_valid),
    .side_xing      (current.side.side_xing),
    .side_status    (current.side.side_status),
    .side_lane_valid(current.side.side_lane_valid),
    .cfg_thr_chi2, .cfg_thr_dt,
    .result_valid   (current.result_valid),
    .result_data    (current.result_data)
  );

  out_stage u_current_out (
    .clk, .rst_n,
    .result_valid(current.result_valid),
    .result_data (current.result_data),
    .cfg_veto,
    .res_valid   (current.res_valid),
    .res_data    (current.res_data)
  );

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Registers without reset that both releases share start from one free value.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      for (int i = 0; i < 9; i++) begin
        assume (u_reference_reduce.side_pipe[i] == u_current_reduce.side_pipe[i]);
      end
      assume (u_reference_reduce.gather_hit == u_current_reduce.gather_hit);
      assume (u_reference_reduce.gather_chi2 == u_current_reduce.gather_chi2);
      assume (u_reference_reduce.gather_slot == u_current_reduce.gather_slot);
      assume (u_reference_reduce.gather_resid == u_current_reduce.gather_resid);
      assume (u_reference_reduce.gather_thr_chi2 == u_current_reduce.gather_thr_chi2);
      assume (u_reference_reduce.gather_thr_dt == u_current_reduce.gather_thr_dt);
      assume (u_reference_reduce.gather_side == u_current_reduce.gather_side);
      assume (u_reference_reduce.best_lane_valid == u_current_reduce.best_lane_valid);
      assume (u_reference_reduce.best_resid_above == u_current_reduce.best_resid_above);
      assume (u_reference_reduce.best_chi2 == u_current_reduce.best_chi2);
      assume (u_reference_reduce.best_index == u_current_reduce.best_index);
      assume (u_reference_reduce.best_resid == u_current_reduce.best_resid);
      assume (u_reference_reduce.best_xing == u_current_reduce.best_xing);
      assume (u_reference_reduce.best_status == u_current_reduce.best_status);
      assume (u_reference_reduce.best_thr_chi2 == u_current_reduce.best_thr_chi2);
      assume (u_reference_reduce.result_data == u_current_reduce.result_data);
    end
  end

  // outputs of the set, and the crossing control's outputs to the rest of the top
  always_comb begin
    assert (current.res_valid == reference.res_valid);
    assert (current.res_data == reference.res_data);
    assert (current.control == reference.control);
    assert (current.side.side_valid == reference.side.side_valid);
  end

  // The side word is read by the reduction only while side_valid is high.
  always_comb begin
    if (reference.side.side_valid) begin
      assert (current.side == reference.side);
    end
  end

`ifdef INDUCTION
  // Registers that both releases load alike are equal in every reachable state, and a
  // gated register equals its release 2.2 copy while the entry it holds is valid.
  // Induction needs these, because a stale difference can stay hidden for any number
  // of cycles (a written flag that is never read, a gather word with no result).
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      assert (u_current_xing.cl_phase_copy[i] == u_reference_xing.cl_phase_copy[i]);
      assert (u_current_xing.cl_framed_copy[i] == u_reference_xing.cl_framed_copy[i]);
      assert (u_current_xing.cc_copy[i] == u_reference_xing.cc_copy[i]);
      assert (u_current_xing.vx_phase_copy[i] == u_reference_xing.vx_phase_copy[i]);
      assert (u_current_xing.vx_framed_copy[i] == u_reference_xing.vx_framed_copy[i]);
    end
    assert (u_current_xing.cl_first_history == u_reference_xing.cl_first_history);
    assert (u_current_xing.vx_first_history == u_reference_xing.vx_first_history);
    assert (u_current_xing.current_whole == u_reference_xing.current_whole);
    assert (u_current_xing.prior_whole == u_reference_xing.prior_whole);
    assert (u_current_xing.written == u_reference_xing.written);
    assert (u_current_xing.last_d == u_reference_xing.last_d);
    assert (u_current_xing.read_valid == u_reference_xing.read_valid);
    assert (u_current_xing.read_not_written == u_reference_xing.read_not_written);
    for (int s = 1; s <= 8; s++) begin
      if (u_reference_xing.read_valid[s]) begin
        assert (u_current_xing.read_target[s] == u_reference_xing.read_target[s]);
        assert (u_current_xing.read_d[s] == u_reference_xing.read_d[s]);
      end
    end
    assert (u_current_xing.ready_valid == u_reference_xing.ready_valid);
    assert (u_current_xing.ready_not_written == u_reference_xing.ready_not_written);
    assert (u_current_xing.ready_target == u_reference_xing.ready_target);
    assert (u_current_xing.ready_d == u_reference_xing.ready_d);
    assert (u_current_xing.ready_lane_valid == u_reference_xing.ready_lane_valid);
    assert (u_current_xing.ready_corr_n == u_reference_xing.ready_corr_n);
    assert (u_current_xing.ready_uncorr_n == u_reference_xing.ready_uncorr_n);
    for (int s = 1; s <= 6; s++) begin
      assert (u_current_xing.side_entry_valid[s] == u_reference_xing.side_entry_valid[s]);
      assert (u_current_xing.side_entry_not_written[s] == u_reference_xing.side_entry_not_written[s]);
      assert (u_current_xing.side_entry_killed[s] == u_reference_xing.side_entry_killed[s]);
      assert (u_current_xing.side_entry_framing[s] == u_reference_xing.side_entry_framing[s]);
      if (u_reference_xing.side_entry_valid[s]) begin
        assert (u_current_xing.side_entry_xing[s] == u_reference_xing.side_entry_xing[s]);
        assert (u_current_xing.side_entry_lane_valid[s] == u_reference_xing.side_entry_lane_valid[s]);
        assert (u_current_xing.side_entry_corr_n[s] == u_reference_xing.side_entry_corr_n[s]);
        assert (u_current_xing.side_entry_uncorr_n[s] == u_reference_xing.side_entry_uncorr_n[s]);
      end
    end

    assert (u_current_reduce.side_valid_pipe == u_reference_reduce.side_valid_pipe);
    for (int i = 0; i < 9; i++) begin
      if (u_reference_reduce.side_valid_pipe[i]) begin
        assert (u_current_reduce.side_pipe[i] == u_reference_reduce.side_pipe[i]);
      end
    end
    assert (u_current_reduce.gather_valid == u_reference_reduce.gather_valid);
    assert (u_current_reduce.gather_hit == u_reference_reduce.gather_hit);
    assert (u_current_reduce.gather_chi2 == u_reference_reduce.gather_chi2);
    assert (u_current_reduce.gather_slot == u_reference_reduce.gather_slot);
    assert (u_current_reduce.gather_resid == u_reference_reduce.gather_resid);
    assert (u_current_reduce.gather_thr_chi2 == u_reference_reduce.gather_thr_chi2);
    assert (u_current_reduce.gather_thr_dt == u_reference_reduce.gather_thr_dt);
    assert (u_current_reduce.gather_side == u_reference_reduce.gather_side);
    assert (u_current_reduce.best_valid == u_reference_reduce.best_valid);
    if (u_reference_reduce.best_valid) begin
      assert (u_current_reduce.best_lane_valid == u_reference_reduce.best_lane_valid);
      assert (u_current_reduce.best_resid_above == u_reference_reduce.best_resid_above);
      assert (u_current_reduce.best_chi2 == u_reference_reduce.best_chi2);
      assert (u_current_reduce.best_index == u_reference_reduce.best_index);
      assert (u_current_reduce.best_resid == u_reference_reduce.best_resid);
      assert (u_current_reduce.best_xing == u_reference_reduce.best_xing);
      assert (u_current_reduce.best_status == u_reference_reduce.best_status);
      assert (u_current_reduce.best_thr_chi2 == u_reference_reduce.best_thr_chi2);
    end
    assert (current.result_valid == reference.result_valid);
    if (reference.result_valid) begin
      assert (current.result_data == reference.result_data);
    end
  end
`endif

endmodule
