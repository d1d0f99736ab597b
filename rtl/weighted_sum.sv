// Weighted sum w_t*dt^2 + w_z*dzp^2 in carry-save form
//
// Both weight products are laid out as Baugh-Wooley partial products (The Case
// for HPM-Based Baugh-Wooley Multipliers, section 3) and share one carry-save tree
// that reduces three rows to two per level. The weights and the squares are
// unsigned, so each enters the signed array with a zero sign bit on top. The two
// rows left at the bottom go to the next stage, which adds them at the full 42 bits.
module weighted_sum
  import tof_pkg::*;
(
  input  logic [W_W-1:0]     weight_t,
  input  logic [W_W-1:0]     weight_z,
  input  logic [DT_SQ_W-1:0] dt_square,
  input  logic [DZ_SQ_W-1:0] dzp_square,
  output logic [SUM_W-1:0]   sum_row,
  output logic [SUM_W-1:0]   carry_row
);

  // signed operand widths
  localparam int WEIGHT_N = W_W + 1;
  localparam int TIME_N = DT_SQ_W + 1;
  localparam int POINT_N = DZ_SQ_W + 1;

  localparam int ROWS = 2 * WEIGHT_N + 1;

  // Baugh-Wooley constant 2^(N-1) + 2^(M-1) - 2^(N+M-1) of each product, taken
  // modulo 2^42 because the narrower product is sign-extended to the full sum
  localparam logic [SUM_W-1:0] ONE = SUM_W'(1);
  localparam logic [SUM_W-1:0] TIME_CORRECTION =
      (ONE << (TIME_N - 1)) + (ONE << (WEIGHT_N - 1)) - (ONE << (TIME_N + WEIGHT_N - 1));
  localparam logic [SUM_W-1:0] POINT_CORRECTION =
      (ONE << (POINT_N - 1)) + (ONE << (WEIGHT_N - 1)) - (ONE << (POINT_N + WEIGHT_N - 1));

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int k = 0; k < levels; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WEIGHT_N-1:0] time_weight;
  logic [WEIGHT_N-1:0] point_weight;
  logic [TIME_N-1:0]   time_square;
  logic [POINT_N-1:0]  point_square;

  assign time_weight = {1'b0, weight_t};
  assign point_weight = {1'b0, weight_z};
  assign time_square = {1'b0, dt_square};
  assign point_square = {1'b0, dzp_square};

  logic [SUM_W-1:0] row [ROWS];

  // partial products, one row per weight bit
  for (genvar j = 0; j < WEIGHT_N; j++) begin : g_partial
    logic [TIME_N-1:0]  time_bits;
    logic [POINT_N-1:0] point_bits;

    if (j < WEIGHT_N - 1) begin : g_plain
      assign time_bits = {~(time_square[TIME_N-1] & time_weight[j]),
                          time_square[TIME_N-2:0] & {(TIME_N - 1){time_weight[j]}}};
      assign point_bits = {~(point_square[POINT_N-1] & point_weight[j]),
                           point_square[POINT_N-2:0] & {(POINT_N - 1){point_weight[j]}}};
    end else begin : g_sign
      assign time_bits = {time_square[TIME_N-1] & time_weight[j],
                          ~(time_square[TIME_N-2:0] & {(TIME_N - 1){time_weight[j]}})};
      assign point_bits = {point_square[POINT_N-1] & point_weight[j],
                           ~(point_square[POINT_N-2:0] & {(POINT_N - 1){point_weight[j]}})};
    end

    assign row[j] = SUM_W'(time_bits) << j;
    assign row[WEIGHT_N+j] = SUM_W'(point_bits) << j;
  end

  assign row[ROWS-1] = TIME_CORRECTION + POINT_CORRECTION;

  // 3:2 reduction
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int IN = rows_after(k);
    localparam int GROUPS = IN / 3;
    localparam int OUT = IN - GROUPS;

    logic [SUM_W-1:0] in_row [IN];
    logic [SUM_W-1:0] out_row [OUT];

    if (k == 0) begin : g_from_products
      assign in_row = row;
    end else begin : g_from_level
      assign in_row = g_level[k-1].out_row;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;

      assign a = in_row[3*g];
      assign b = in_row[3*g+1];
      assign c = in_row[3*g+2];
      assign out_row[2*g] = a ^ b ^ c;
      assign out_row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign out_row[r-GROUPS] = in_row[r];
    end
  end

  assign sum_row = g_level[LEVELS-1].out_row[0];
  assign carry_row = g_level[LEVELS-1].out_row[1];

endmodule
