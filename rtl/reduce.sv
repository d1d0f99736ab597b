// Central reduction of the tiles' partial results
//
// The gather register takes the four tiles' partial results when tile 0 presents
// them, together with the crossing's side information, which the datapath sends
// nine cycles earlier and which is delayed here to match. The first stage picks
// each lane's best hypothesis over the tiles by chi2 and then vertex index, and
// the second sets the delayed flag and forms the result word.
module reduce
  import tof_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic [N_TILES*N_LANES-1:0]         pr_hit,
  input  logic [N_TILES*N_LANES*CHI2_W-1:0]  pr_chi2,
  input  logic [N_TILES*N_LANES*SLOT_W-1:0]  pr_slot,

  // Only tile 0's valid and residual are used, because every tile runs in step
  // and the residual to vertex 0 comes from tile 0 alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_TILES-1:0]                 pr_valid,
  input  logic [N_TILES*N_LANES*RESID_W-1:0] pr_resid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                               side_valid,
  input  logic [XING_W-1:0]                  side_xing,
  input  logic [STATUS_W-1:0]                side_status,
  input  logic [N_LANES-1:0]                 side_lane_valid,

  input  logic [CHI2_W-1:0]                  cfg_thr_chi2,
  input  logic [RESID_W-1:0]                 cfg_thr_dt,

  output logic                               result_valid,
  output logic [RES_W-1:0]                   result_data
);

  // side_valid comes 6 cycles after the tiles' vx_first and pr_valid 15 after it
  localparam int SIDE_DELAY = 9;

  localparam int KEY_W = 1 + CHI2_W + IDX_W;
  localparam logic [IDX_W-1:0] NO_INDEX = '1;
  localparam logic [CHI2_W-1:0] NO_CHI2 = '1;
  localparam logic [RESID_W-1:0] NO_RESID = {1'b1, {(RESID_W-1){1'b0}}};
  localparam int STATUS_NOT_WRITTEN = 3;

  typedef struct packed {
    logic [XING_W-1:0]   xing;
    logic [STATUS_W-1:0] status;
    logic [N_LANES-1:0]  lane_valid;
  } side_t;

  // side information delay
  // Each stage of the side word has a clock of its own, so the stages are one
  // packed vector and never form a memory.
  logic [SIDE_DELAY-1:0] side_valid_pipe;
  /* verilator lint_off MULTIDRIVEN */
  side_t [SIDE_DELAY-1:0] side_pipe;
  /* verilator lint_on MULTIDRIVEN */

  // gather register, edge 17
  logic                              gather_valid;
  logic [N_TILES*N_LANES-1:0]        gather_hit;
  logic [N_TILES*N_LANES*CHI2_W-1:0] gather_chi2;
  logic [N_TILES*N_LANES*SLOT_W-1:0] gather_slot;
  logic [N_LANES*RESID_W-1:0]        gather_resid;
  side_t                             gather_side;
  logic [CHI2_W-1:0]                 gather_thr_chi2;
  logic [RESID_W-1:0]                gather_thr_dt;
  logic                              gather_clk;
  logic                              side_clk;

  // best of four, edge 18
  logic                       best_valid;
  logic [N_LANES-1:0]         best_lane_valid;
  logic [N_LANES-1:0]         best_resid_above;
  logic [CHI2_W-1:0]          best_chi2 [N_LANES];
  logic [IDX_W-1:0]           best_index [N_LANES];
  logic [RESID_W-1:0]         best_resid [N_LANES];
  logic [XING_W-1:0]          best_xing;
  logic [STATUS_W-1:0]        best_status;
  logic [CHI2_W-1:0]          best_thr_chi2;

  logic [KEY_W-1:0]           key [N_LANES][N_TILES];
  logic [KEY_W-1:0]           pair_low [N_LANES];
  logic [KEY_W-1:0]           pair_high [N_LANES];
  logic [KEY_W-1:0]           winner [N_LANES];
  logic [N_LANES-1:0]         any_hit;
  logic [N_LANES-1:0]         lane_valid;

  logic [LANE_RES_W-1:0]      lane_result [N_LANES];
  logic [N_LANES-1:0]         delayed;

  // side information delay
  // A shift register rather than a FIFO, so an upset cannot leave later
  // crossings paired with the wrong side information.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid_pipe <= '0;
    end else begin
      side_valid_pipe <= {side_valid_pipe[SIDE_DELAY-2:0], side_valid};
    end
  end

  // Each stage of the side word loads only when the entry moving into it is valid.
  for (genvar i = 0; i < SIDE_DELAY; i++) begin : g_side
    logic side_stage_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((i == 0) ? side_valid : side_valid_pipe[i-1]),
      .test_enable(test_enable),
      .gated_clk  (side_stage_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge side_stage_clk) begin
        side_pipe[0] <= '{xing: side_xing, status: side_status, lane_valid: side_lane_valid};
      end
    end else begin : g_next
      always_ff @(posedge side_stage_clk) begin
        side_pipe[i] <= side_pipe[i-1];
      end
    end
  end

  // gather register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= pr_valid[0];
    end
  end

  clock_gate u_gather_gate (
    .clk        (clk),
    .enable     (pr_valid[0]),
    .test_enable(test_enable),
    .gated_clk  (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_hit <= pr_hit;
    gather_chi2 <= pr_chi2;
    gather_slot <= pr_slot;
    gather_resid <= pr_resid[N_LANES*RESID_W-1:0];
    gather_thr_chi2 <= cfg_thr_chi2;
    gather_thr_dt <= cfg_thr_dt;
  end

  clock_gate u_side_gate (
    .clk        (clk),
    .enable     (side_valid_pipe[SIDE_DELAY-1]),
    .test_enable(test_enable),
    .gated_clk  (side_clk)
  );

  always_ff @(posedge side_clk) begin
    gather_side <= side_pipe[SIDE_DELAY-1];
  end

  // best of four per lane
  // A tile without a hit sorts last and never wins. Ties in chi2 go by the index
  // 4*slot + tile, which makes every key distinct.
  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      for (int t = 0; t < N_TILES; t++) begin
        key[l][t] = {
          ~gather_hit[N_LANES*t+l],
          gather_chi2[CHI2_W*(N_LANES*t+l) +: CHI2_W],
          gather_slot[SLOT_W*(N_LANES*t+l) +: SLOT_W],
          2'(t)
        };
      end
      pair_low[l] = (key[l][0] < key[l][1]) ? key[l][0] : key[l][1];
      pair_high[l] = (key[l][2] < key[l][3]) ? key[l][2] : key[l][3];
      winner[l] = (pair_low[l] < pair_high[l]) ? pair_low[l] : pair_high[l];
      any_hit[l] = ~winner[l][KEY_W-1];
      lane_valid[l] = gather_side.lane_valid[l] & ~gather_side.status[STATUS_NOT_WRITTEN];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= gather_valid;
    end
  end

  logic best_clk;

  clock_gate u_best_gate (
    .clk        (clk),
    .enable     (gather_valid),
    .test_enable(test_enable),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      best_chi2[l] <= any_hit[l] ? winner[l][IDX_W +: CHI2_W] : NO_CHI2;
      best_index[l] <= any_hit[l] ? winner[l][IDX_W-1:0] : NO_INDEX;
      best_resid[l] <= gather_resid[RESID_W*l +: RESID_W];
      best_resid_above[l] <= $signed(gather_resid[RESID_W*l +: RESID_W]) > $signed(gather_thr_dt);
    end
    best_lane_valid <= lane_valid;
    best_xing <= gather_side.xing;
    best_status <= gather_side.status;
    best_thr_chi2 <= gather_thr_chi2;
  end

  // delayed flag and result word
  // An invalid photon or vertex 0 gives the residual -8192, which never exceeds
  // the threshold, so those two conditions need no test of their own.
  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      delayed[l] = best_lane_valid[l] & (best_chi2[l] > best_thr_chi2) & best_resid_above[l];
      if (best_lane_valid[l]) begin
        lane_result[l] = {1'b1, delayed[l], best_index[l], best_chi2[l], best_resid[l]};
      end else begin
        lane_result[l] = {1'b0, 1'b0, NO_INDEX, NO_CHI2, NO_RESID};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= best_valid;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (best_valid),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data[RES_W-1 -: STATUS_W] <= best_status;
    result_data[LANE_RES_W*N_LANES +: XING_W] <= best_xing;
    for (int l = 0; l < N_LANES; l++) begin
      result_data[LANE_RES_W*l +: LANE_RES_W] <= lane_result[l];
    end
  end

endmodule
