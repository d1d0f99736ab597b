// Radicand r2 + dz*dz for the flight path
//
// The partial products are those of a Baugh-Wooley multiplier (The Case for
// HPM-Based Baugh-Wooley Multipliers, section 3) with both operands equal to dz.
// Each product a_i*a_j appears twice in that array, so we keep one copy one column
// higher, and a_i*a_i is a_i. The folded rows pair up without overlap into about
// half as many rows, which a carry-save tree reduces three to two per level
// before one carry-propagate adder. The r2 row joins the same tree. The sum is
// formed modulo 2^29, which is exact because r2 + dz*dz never reaches 2^29.
module radicand_sum
  import tof_pkg::*;
(
  input  logic [DZ_W-1:0] dz,
  input  logic [R2_W-1:0] r2,
  output logic [RAD_W-1:0] radicand
);

  localparam int N = DZ_W;
  localparam int W = RAD_W;

  // rows k and k + PACKED never overlap, and row PACKED-1 has column N free
  localparam int PACKED = (N + 1) / 2;
  localparam int ROWS = PACKED + 1;

  // Baugh-Wooley adds 2^N and 2^(2N-1); the second lies above the kept bits
  localparam logic [W-1:0] CORRECTION = W'(1) << N;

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

  // folded partial products, row k starting at column 2k
  logic [W-1:0] single [N];

  for (genvar k = 0; k < N; k++) begin : g_single
    if (2 * k < W) begin : g_kept
      logic [N-k:0] bits;

      assign bits[0] = dz[k];
      assign bits[1] = 1'b0;

      for (genvar j = k + 1; j < N; j++) begin : g_product
        if (j == N - 1) begin : g_sign
          assign bits[j-k+1] = ~(dz[k] & dz[j]);
        end else begin : g_plain
          assign bits[j-k+1] = dz[k] & dz[j];
        end
      end

      assign single[k] = W'(bits) << (2 * k);
    end else begin : g_dropped
      // the row starts above the kept bits
      assign single[k] = '0;
    end
  end

  logic [W-1:0] row [ROWS];

  for (genvar r = 0; r < PACKED; r++) begin : g_row
    if (r + PACKED < N) begin : g_pair
      assign row[r] = single[r] | single[r+PACKED];
    end else begin : g_correction
      assign row[r] = single[r] | CORRECTION;
    end
  end

  assign row[PACKED] = W'(r2);

  // 3:2 reduction
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int IN = rows_after(k);
    localparam int GROUPS = IN / 3;
    localparam int OUT = IN - GROUPS;

    logic [W-1:0] in_row [IN];
    logic [W-1:0] out_row [OUT];

    if (k == 0) begin : g_from_products
      assign in_row = row;
    end else begin : g_from_level
      assign in_row = g_level[k-1].out_row;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;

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

  // final adder
  assign radicand = g_level[LEVELS-1].out_row[0] + g_level[LEVELS-1].out_row[1];

endmodule
