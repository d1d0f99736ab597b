// Integer square root of the radicand, truncating
//
// We use the restoring digit-by-digit method. Step n brings the next two radicand
// bits down into the remainder, compares it with 4*root + 1, and on success
// subtracts and appends a one to the root, otherwise a zero. Every signal has its
// exact width (remainder n+1 bits, root n bits before step n). The compare widens
// with every step, so the five register stages E3 to E7 take 5, 3, 2, 2 and 2
// steps, and the last step has no register of its own: its root bit goes straight
// into the subtraction of E8.
module isqrt_pipe
  import tof_pkg::*;
(
  input  logic [4:0]        stage_clk,
  input  logic [RAD_W-1:0]  radicand,
  output logic [ROOT_W-1:0] root
);

  localparam int STAGES = 5;
  localparam int LAST_STEP [STAGES] = '{4, 7, 9, 11, 13};

  // register stage of a step, STAGES for the unregistered last step
  function automatic int stage_of(int step);
    int stage;
    stage = 0;
    while (stage < STAGES && step > LAST_STEP[stage]) begin
      stage++;
    end
    return stage;
  endfunction

  // step whose registers feed the given step's stage
  function automatic int feeding_step(int step);
    int stage;
    stage = stage_of(step);
    return (stage == 0) ? 0 : LAST_STEP[stage-1];
  endfunction

  // The radicand is taken as 30 bits with a zero on top, so the first pair is
  // {0, radicand[28]}. That step needs no compare: its root bit is radicand[28]
  // and its remainder is zero.
  for (genvar n = 1; n < ROOT_W; n++) begin : g_step
    localparam int STAGE = stage_of(n);
    localparam int FEED = feeding_step(n);
    localparam bit STAGE_START = (n > 1) && (stage_of(n - 1) != STAGE);
    localparam bit STAGE_END = (n < ROOT_W - 1) && (stage_of(n + 1) != STAGE);

    logic [n:0]   rem_in;
    logic [n-1:0] root_in;
    logic [1:0]   pair;
    logic [n+2:0] shifted;
    logic [n+2:0] subtrahend;
    logic         take;
    logic [n:0]   root_next;

    // step inputs
    if (n == 1) begin : g_first
      assign rem_in = '0;
      assign root_in = radicand[RAD_W-1];
    end else if (STAGE_START) begin : g_registered
      assign rem_in = g_step[n-1].g_stage_reg.rem_q;
      assign root_in = g_step[n-1].g_stage_reg.root_q;
    end else begin : g_chained
      assign rem_in = g_step[n-1].g_rem.rem_next;
      assign root_in = g_step[n-1].root_next;
    end

    if (STAGE == 0) begin : g_pair_in
      assign pair = radicand[29-2*n -: 2];
    end else begin : g_pair_reg
      assign pair = g_step[FEED].g_stage_reg.rest_q[29-2*n -: 2];
    end

    // compare and subtract
    assign shifted = {rem_in, pair};
    assign subtrahend = {1'b0, root_in, 2'b01};
    assign take = shifted >= subtrahend;
    assign root_next = {root_in, take};

    if (n < ROOT_W - 1) begin : g_rem
      logic [n+1:0] rem_next;

      assign rem_next = take ? shifted[n+1:0] - subtrahend[n+1:0] : shifted[n+1:0];
    end

    // stage registers
    if (STAGE_END) begin : g_stage_reg
      logic [n+1:0]    rem_q;
      logic [n:0]      root_q;
      logic [27-2*n:0] rest_q;

      always_ff @(posedge stage_clk[STAGE]) begin
        rem_q <= g_rem.rem_next;
        root_q <= root_next;
      end

      if (STAGE == 0) begin : g_rest_in
        always_ff @(posedge stage_clk[STAGE]) begin
          rest_q <= radicand[27-2*n:0];
        end
      end else begin : g_rest_reg
        always_ff @(posedge stage_clk[STAGE]) begin
          rest_q <= g_step[FEED].g_stage_reg.rest_q[27-2*n:0];
        end
      end
    end

    if (n == ROOT_W - 1) begin : g_root
      assign root = root_next;
    end
  end

endmodule
