// Clock gates of tof3_top against ungated copies of the registers they clock
`timescale 1ns/1ps

package gate_shadow_pkg;

  typedef enum int {
    BANK_Q, TABLE_Q, SIDE_PIPE, BEST, RESULT, READ_TAGS, SIDE_ENTRY, GROUPS
  } group_t;

  localparam string NAMES[GROUPS] = '{
    "lane_mem.bank_q", "lane_mem.table_q", "reduce.side_pipe", "reduce.best", "reduce.result_data",
    "xing_ctrl.read_tags", "xing_ctrl.side_entry"
  };

  // Each gate counts into its group. A gate is covered once its enable was seen
  // at 0 and at 1 and its register changed between two checks.
  int     gates[GROUPS];
  int     covered[GROUPS];
  longint checks[GROUPS];
  longint changes[GROUPS];
  longint enable_low[GROUPS];
  longint enable_high[GROUPS];
  longint enable_unknown[GROUPS];
  longint mismatches[GROUPS];

  // hold checks, from the bench's own load condition
  longint holds[GROUPS];
  longint hold_chances[GROUPS];
  longint hold_mismatches[GROUPS];

  // self-test compares
  int     compare_lanes;
  longint bank_compares;
  longint table_compares;
  longint compares_out_of_step;

  function automatic bit report(bit selftest);
    bit pass;
    pass = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      $display("gate %s: %0d gates, %0d covered, %0d checks, %0d changes, enable 0 in %0d, 1 in %0d and unknown in %0d cycles, %0d mismatches",
               NAMES[g], gates[g], covered[g], checks[g], changes[g], enable_low[g], enable_high[g],
               enable_unknown[g], mismatches[g]);
      $display("hold %s: %0d edges without a load, %0d with D unlike Q, %0d mismatches",
               NAMES[g], holds[g], hold_chances[g], hold_mismatches[g]);
      if (gates[g] == 0 || checks[g] == 0 || covered[g] != gates[g] || mismatches[g] != 0)
        pass = 1'b0;
      if (hold_mismatches[g] != 0)
        pass = 1'b0;
    end

    $display("compare lane_mem.self_test: %0d lanes, %0d bank and %0d table compares, %0d out of step",
             compare_lanes, bank_compares, table_compares, compares_out_of_step);
    if (compares_out_of_step != 0)
      pass = 1'b0;
    if (selftest && (compare_lanes != tof_pkg::N_LANES || bank_compares == 0 || table_compares == 0))
      pass = 1'b0;

    if (pass)
      $display("GATE SHADOW PASS");
    else
      $display("GATE SHADOW FAIL");
    return pass;
  endfunction

endpackage

// One gated register against an ungated copy of its D input, from the first
// core reset on. The copy is compared wherever held says the design reads the
// register. Separately, the register must keep its value across every edge at
// which load, the bench's own load condition, was 0. A register with an
// asynchronous reset is not held to that around a reset.
module gate_shadow_tally
  import gate_shadow_pkg::*;
#(
  parameter group_t GROUP = BANK_Q,
  parameter int     WIDTH = 1,
  parameter bit     ASYNC_RESET = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic             load,
  input logic             held,
  input logic [WIDTH-1:0] gated,
  input logic [WIDTH-1:0] next
);
  localparam int SHOWN = 4;

  bit               armed;
  bit               seen_low;
  bit               seen_high;
  bit               seen_change;
  bit               has_last;
  bit               done;
  bit               reset_seen;
  bit               has_before;
  int               failures;
  int               hold_failures;
  longint           cycle;
  time              time_before;
  logic [WIDTH-1:0] shadow;
  logic [WIDTH-1:0] last;
  logic             load_before;
  logic [WIDTH-1:0] next_before;
  logic [WIDTH-1:0] gated_before;

  initial gates[GROUP]++;

  always @(posedge clk)
    shadow <= next;

  always @(rst_n)
    if (rst_n !== 1'b1) begin
      armed = 1'b1;
      reset_seen = 1'b1;
    end

  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      if (enable === 1'b1) begin
        enable_high[GROUP]++;
        seen_high = 1'b1;
      end else if (enable === 1'b0) begin
        enable_low[GROUP]++;
        seen_low = 1'b1;
      end else begin
        enable_unknown[GROUP]++;
      end

      if (held === 1'b1) begin
        checks[GROUP]++;
        assert (gated === shadow)
        else begin
          mismatches[GROUP]++;
          failures++;
          if (failures <= SHOWN)
            $error("GATE MISMATCH %s at %m, cycle %0d (%0t): gated %h, ungated %h, enable %b",
                   NAMES[GROUP], cycle, $time, gated, shadow, enable);
        end
        if (has_last && gated !== last) begin
          changes[GROUP]++;
          seen_change = 1'b1;
        end
        last = gated;
        has_last = 1'b1;
      end

      // the edge before this one
      if (has_before && load_before === 1'b0 && !(ASYNC_RESET && (reset_seen || rst_n !== 1'b1))) begin
        holds[GROUP]++;
        if (!$isunknown(gated_before) && next_before !== gated_before)
          hold_chances[GROUP]++;
        assert (gated === gated_before)
        else begin
          hold_mismatches[GROUP]++;
          hold_failures++;
          if (hold_failures <= SHOWN)
            $error("GATE HOLD %s at %m, edge of cycle %0d (%0t) without a load: %h became %h, D %h",
                   NAMES[GROUP], cycle - 1, time_before, gated_before, gated, next_before);
        end
      end
      has_before = !ASYNC_RESET || rst_n === 1'b1;
      reset_seen = 1'b0;
      time_before = $time;
      load_before = load;
      next_before = next;
      gated_before = gated;

      if (!done && seen_low && seen_high && seen_change) begin
        done = 1'b1;
        covered[GROUP]++;
      end
    end
  end
endmodule

// SRAM capture registers, and the self-test compares they feed
module lane_mem_gate_shadow
  import tof_pkg::*;
  import gate_shadow_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  test_enable,
  input logic                  bank_men,
  input logic                  bank_ren,
  input logic [ECC_CODE_W-1:0] bank_dout,
  input logic [ECC_CODE_W-1:0] bank_q,
  input logic                  bank_enable,
  input logic [3:1]            read_live,
  input logic                  table_men,
  input logic                  table_ren,
  input logic [ECC_CODE_W-1:0] table_dout,
  input logic [ECC_CODE_W-1:0] table_q,
  input logic                  table_enable,
  input logic [3:1]            table_lookup,
  input logic [3:1]            table_access,
  input logic [3:1]            table_scrub,
  input logic                  access_read_done,
  input logic                  test_select,
  input logic                  test_bank_compare,
  input logic                  test_table_compare,
  input logic                  bank_dout_new,
  input logic                  table_dout_new
);
  localparam int SHOWN = 4;

  // reads at the macros' pins in the cycle before
  logic bank_read_made;
  logic table_read_made;

  always @(posedge clk) begin
    bank_read_made <= bank_men & bank_ren;
    table_read_made <= table_men & table_ren;
  end

  gate_shadow_tally #(.GROUP(BANK_Q), .WIDTH(ECC_CODE_W)) u_bank (
    .clk, .rst_n, .enable(bank_enable), .load(bank_read_made | test_enable),
    .held(read_live[3] | test_bank_compare), .gated(bank_q), .next(bank_dout)
  );

  gate_shadow_tally #(.GROUP(TABLE_Q), .WIDTH(ECC_CODE_W)) u_table (
    .clk, .rst_n, .enable(table_enable), .load(table_read_made | test_enable),
    .held(table_lookup[3] | access_read_done | table_scrub[3] | test_table_compare),
    .gated(table_q), .next(table_dout)
  );

  // Every self-test compare must come in the cycle after the capture register
  // was opened for the read. The register holds its word between reads, so a
  // compare a cycle off would see the word of another address and still pass.
  bit   bank_seen;
  bit   table_seen;
  bit   counted;
  int   failures;
  logic bank_new_before;
  logic table_new_before;

  always @(posedge clk) begin
    if (test_select === 1'b1 && test_bank_compare === 1'b1) begin
      bank_compares++;
      bank_seen = 1'b1;
      assert (bank_new_before === 1'b1)
      else begin
        compares_out_of_step++;
        failures++;
        if (failures <= SHOWN)
          $error("COMPARE OUT OF STEP bank at %m (%0t): bank_dout_new %b in the cycle before", $time,
                 bank_new_before);
      end
    end
    if (test_select === 1'b1 && test_table_compare === 1'b1) begin
      table_compares++;
      table_seen = 1'b1;
      assert (table_new_before === 1'b1)
      else begin
        compares_out_of_step++;
        failures++;
        if (failures <= SHOWN)
          $error("COMPARE OUT OF STEP table at %m (%0t): table_dout_new %b in the cycle before", $time,
                 table_new_before);
      end
    end
    if (bank_seen && table_seen && !counted) begin
      counted = 1'b1;
      compare_lanes++;
    end
    bank_new_before = bank_dout_new;
    table_new_before = table_dout_new;
  end
endmodule

// side delay, best of four and result word of the reduction
module reduce_gate_shadow
  import tof_pkg::*;
  import gate_shadow_pkg::*;
#(
  parameter int SIDE_DELAY = 9,
  localparam int SIDE_W = XING_W + STATUS_W + N_LANES
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic                              test_enable,

  input logic                              side_valid,
  input logic [XING_W-1:0]                 side_xing,
  input logic [STATUS_W-1:0]               side_status,
  input logic [N_LANES-1:0]                side_lane_valid,
  input logic [SIDE_DELAY-1:0]             side_valid_pipe,
  input logic [SIDE_DELAY-1:0][SIDE_W-1:0] side_pipe,
  input logic [SIDE_DELAY-1:0]             side_enable,

  input logic                              gather_valid,
  input logic [N_LANES-1:0]                any_hit,
  input logic [1+CHI2_W+IDX_W-1:0]         winner [N_LANES],
  input logic [N_LANES*RESID_W-1:0]        gather_resid,
  input logic [SIDE_W-1:0]                 gather_side,
  input logic [CHI2_W-1:0]                 gather_thr_chi2,
  input logic [RESID_W-1:0]                gather_thr_dt,
  input logic [N_LANES-1:0]                lane_valid,
  input logic                              best_enable,

  input logic                              best_valid,
  input logic [N_LANES-1:0]                best_lane_valid,
  input logic [N_LANES-1:0]                best_resid_above,
  input logic [CHI2_W-1:0]                 best_chi2 [N_LANES],
  input logic [IDX_W-1:0]                  best_index [N_LANES],
  input logic [RESID_W-1:0]                best_resid [N_LANES],
  input logic [XING_W-1:0]                 best_xing,
  input logic [STATUS_W-1:0]               best_status,
  input logic [CHI2_W-1:0]                 best_thr_chi2,
  input logic [LANE_RES_W-1:0]             lane_result [N_LANES],
  input logic                              result_enable,

  input logic                              result_valid,
  input logic [RES_W-1:0]                  result_data
);
  localparam int BEST_W = N_LANES * (CHI2_W + IDX_W + RESID_W + 2) + XING_W + STATUS_W + CHI2_W;

  // side delay
  for (genvar i = 0; i < SIDE_DELAY; i++) begin : g_side
    logic [SIDE_W-1:0] next;
    logic              load;

    if (i == 0) begin : g_first
      assign next = {side_xing, side_status, side_lane_valid};
      assign load = side_valid;
    end else begin : g_next
      assign next = side_pipe[i-1];
      assign load = side_valid_pipe[i-1];
    end

    gate_shadow_tally #(.GROUP(SIDE_PIPE), .WIDTH(SIDE_W)) u_tally (
      .clk, .rst_n, .enable(side_enable[i]), .load(load | test_enable), .held(side_valid_pipe[i]),
      .gated(side_pipe[i]), .next
    );
  end

  // best of four
  logic [N_LANES-1:0] above_next;
  logic [BEST_W-1:0]  best_gated;
  logic [BEST_W-1:0]  best_next;

  always_comb begin
    for (int l = 0; l < N_LANES; l++)
      above_next[l] = $signed(gather_resid[RESID_W*l +: RESID_W]) > $signed(gather_thr_dt);
    best_gated = {best_lane_valid, best_resid_above, best_xing, best_status, best_thr_chi2};
    best_next = {lane_valid, above_next, gather_side[SIDE_W-1 -: XING_W], gather_side[N_LANES +: STATUS_W],
                 gather_thr_chi2};
    for (int l = 0; l < N_LANES; l++) begin
      best_gated = {best_gated, best_chi2[l], best_index[l], best_resid[l]};
      best_next = {best_next, any_hit[l] ? winner[l][IDX_W +: CHI2_W] : {CHI2_W{1'b1}},
                   any_hit[l] ? winner[l][IDX_W-1:0] : {IDX_W{1'b1}}, gather_resid[RESID_W*l +: RESID_W]};
    end
  end

  gate_shadow_tally #(.GROUP(BEST), .WIDTH(BEST_W)) u_best (
    .clk, .rst_n, .enable(best_enable), .load(gather_valid | test_enable), .held(best_valid),
    .gated(best_gated), .next(best_next)
  );

  // result word
  logic [RES_W-1:0] result_next;

  always_comb begin
    result_next[RES_W-1 -: STATUS_W] = best_status;
    result_next[LANE_RES_W*N_LANES +: XING_W] = best_xing;
    for (int l = 0; l < N_LANES; l++)
      result_next[LANE_RES_W*l +: LANE_RES_W] = lane_result[l];
  end

  gate_shadow_tally #(.GROUP(RESULT), .WIDTH(RES_W)) u_result (
    .clk, .rst_n, .enable(result_enable), .load(best_valid | test_enable), .held(result_valid),
    .gated(result_data), .next(result_next)
  );
endmodule

// read tags and side fields of the crossing control
module xing_ctrl_gate_shadow
  import tof_pkg::*;
  import gate_shadow_pkg::*;
#(
  parameter int READ_STAGES = 8,
  parameter int SIDE_STAGES = 6,
  parameter int READ_AHEAD = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_enable,

  input logic                   bank_read,
  input logic [XING_W-1:0]      cc_start,
  input logic [BANK_ADDR_W-1:0] cfg_d,
  input logic [READ_STAGES:1]   read_valid,
  input logic [XING_W-1:0]      read_target [READ_STAGES+1],
  input logic [BANK_ADDR_W-1:0] read_d [READ_STAGES+1],
  input logic [READ_STAGES:1]   read_enable,

  input logic                   tile_vx_first,
  input logic [XING_W-1:0]      cc_now,
  input logic [BANK_ADDR_W-1:0] ready_d,
  input logic [N_LANES-1:0]     ready_lane_valid,
  input logic [3:0]             ready_corr_n,
  input logic [3:0]             ready_uncorr_n,
  input logic                   side_entry_valid [SIDE_STAGES+1],
  input logic [XING_W-1:0]      side_entry_xing [SIDE_STAGES+1],
  input logic [N_LANES-1:0]     side_entry_lane_valid [SIDE_STAGES+1],
  input logic [3:0]             side_entry_corr_n [SIDE_STAGES+1],
  input logic [3:0]             side_entry_uncorr_n [SIDE_STAGES+1],
  input logic [SIDE_STAGES:1]   side_enable
);
  localparam int TAG_W = XING_W + BANK_ADDR_W;
  localparam int FIELD_W = XING_W + N_LANES + 8;

  // read tags
  for (genvar s = 1; s <= READ_STAGES; s++) begin : g_read
    logic [TAG_W-1:0] next;
    logic             load;

    if (s == 1) begin : g_first
      assign next = {cc_start + XING_W'(READ_AHEAD), cfg_d};
      assign load = bank_read;
    end else begin : g_next
      assign next = {read_target[s-1], read_d[s-1]};
      assign load = read_valid[s-1];
    end

    gate_shadow_tally #(.GROUP(READ_TAGS), .WIDTH(TAG_W), .ASYNC_RESET(1'b1)) u_tally (
      .clk, .rst_n, .enable(read_enable[s]), .load(load | test_enable), .held(read_valid[s]),
      .gated({read_target[s], read_d[s]}), .next
    );
  end

  // side fields
  for (genvar s = 1; s <= SIDE_STAGES; s++) begin : g_side
    logic [FIELD_W-1:0] next;
    logic               load;

    if (s == 1) begin : g_first
      assign next = {cc_now - ready_d, ready_lane_valid, ready_corr_n, ready_uncorr_n};
      assign load = tile_vx_first;
    end else begin : g_next
      assign next = {side_entry_xing[s-1], side_entry_lane_valid[s-1], side_entry_corr_n[s-1],
                     side_entry_uncorr_n[s-1]};
      assign load = side_entry_valid[s-1];
    end

    gate_shadow_tally #(.GROUP(SIDE_ENTRY), .WIDTH(FIELD_W), .ASYNC_RESET(1'b1)) u_tally (
      .clk, .rst_n, .enable(side_enable[s]), .load(load | test_enable), .held(side_entry_valid[s]),
      .gated({side_entry_xing[s], side_entry_lane_valid[s], side_entry_corr_n[s], side_entry_uncorr_n[s]}),
      .next
    );
  end
endmodule

// The project bench with every gate of the top checked. The self-test's compares
// are counted and must be seen when +selftest is given.
module gate_shadow_top;
  import gate_shadow_pkg::*;

  tof_tb bench ();

  bind lane_mem lane_mem_gate_shadow u_gate_shadow (
    .clk, .rst_n, .test_enable, .bank_men, .bank_ren, .bank_dout, .bank_q, .bank_enable(u_bank_q_gate.enable),
    .read_live, .table_men, .table_ren, .table_dout, .table_q, .table_enable(u_table_q_gate.enable),
    .table_lookup, .table_access, .table_scrub,
    .access_read_done(table_access[3] & (tbl_op == OP_READ)), .test_select, .test_bank_compare, .test_table_compare,
    .bank_dout_new, .table_dout_new
  );

  bind reduce reduce_gate_shadow #(.SIDE_DELAY(SIDE_DELAY)) u_gate_shadow (
    .clk, .rst_n, .test_enable, .side_valid, .side_xing, .side_status, .side_lane_valid, .side_valid_pipe,
    .side_pipe,
    .side_enable({g_side[8].u_gate.enable, g_side[7].u_gate.enable, g_side[6].u_gate.enable,
                  g_side[5].u_gate.enable, g_side[4].u_gate.enable, g_side[3].u_gate.enable,
                  g_side[2].u_gate.enable, g_side[1].u_gate.enable, g_side[0].u_gate.enable}),
    .gather_valid, .any_hit, .winner, .gather_resid, .gather_side, .gather_thr_chi2, .gather_thr_dt,
    .lane_valid, .best_enable(u_best_gate.enable),
    .best_valid, .best_lane_valid, .best_resid_above, .best_chi2, .best_index, .best_resid, .best_xing,
    .best_status, .best_thr_chi2, .lane_result, .result_enable(u_result_gate.enable),
    .result_valid, .result_data
  );

  bind xing_ctrl xing_ctrl_gate_shadow #(
    .READ_STAGES(READ_STAGES), .SIDE_STAGES(SIDE_STAGES), .READ_AHEAD(READ_AHEAD)
  ) u_gate_shadow (
    .clk, .rst_n, .test_enable, .bank_read, .cc_start, .cfg_d, .read_valid, .read_target, .read_d,
    .read_enable({g_read_stage[8].u_gate.enable, g_read_stage[7].u_gate.enable, g_read_stage[6].u_gate.enable,
                  g_read_stage[5].u_gate.enable, g_read_stage[4].u_gate.enable, g_read_stage[3].u_gate.enable,
                  g_read_stage[2].u_gate.enable, g_read_stage[1].u_gate.enable}),
    .tile_vx_first, .cc_now, .ready_d, .ready_lane_valid, .ready_corr_n, .ready_uncorr_n,
    .side_entry_valid, .side_entry_xing, .side_entry_lane_valid, .side_entry_corr_n, .side_entry_uncorr_n,
    .side_enable({g_side_stage[6].u_gate.enable, g_side_stage[5].u_gate.enable, g_side_stage[4].u_gate.enable,
                  g_side_stage[3].u_gate.enable, g_side_stage[2].u_gate.enable, g_side_stage[1].u_gate.enable})
  );

  final
    void'(report($test$plusargs("selftest")));
endmodule
