// Time-of-flight evaluator of one photon lane
//
// Every cycle the evaluator takes one hypothesis, the lane's photon against the
// tile's vertex of that slot, and after eleven stages gives its chi2 and its time
// residual dt. The flight path is the truncated root of r2 + dz^2, and chi2 is the
// weighted sum of dt^2 and dzp^2, shifted and saturated to 16 bits. Valid bits and
// slot-0 tags run on the free clock, and every datapath stage is clocked only when
// the hypothesis it takes is valid.
module evaluator
  import tof_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               photon_valid,
  input  logic [TCL_W-1:0]   photon_tcl,
  input  logic [R2_W-1:0]    photon_r2,
  input  logic [Z_W-1:0]     photon_zcell,
  input  logic [Z_W-1:0]     photon_zpnt,

  input  logic               vertex_first,
  input  logic               vertex_valid,
  input  logic [Z_W-1:0]     vertex_z,
  input  logic [T_W-1:0]     vertex_t,

  input  logic [W_W-1:0]     weight_t,
  input  logic [W_W-1:0]     weight_z,
  input  logic [SHIFT_W-1:0] shift,

  output logic               result_valid,
  output logic               result_first,
  output logic [CHI2_W-1:0]  result_chi2,
  output logic [RESID_W-1:0] result_resid
);

  localparam int STAGES = 11;

  // The final adder of the weighted sum is split at this bit between E10 and
  // E11, because E10 has time to spare and E11 also shifts and saturates.
  localparam int LOW_W = SUM_W / 2;

  localparam int RESID_LIMIT = 2 ** (RESID_W - 1) - 1;
  localparam logic signed [DT_W-1:0] DT_LIMIT = DT_W'(RESID_LIMIT);
  localparam logic [RESID_W-1:0] RESID_HIGH = RESID_W'(RESID_LIMIT);
  localparam logic [RESID_W-1:0] RESID_LOW = RESID_W'(-RESID_LIMIT);
  localparam logic [SUM_W-1:0] CHI2_OVERFLOW = {SUM_W{1'b1}} << CHI2_W;

  // valid bits and slot-0 tags
  logic              hypothesis_valid;
  logic [STAGES:1]   valid;
  logic [STAGES:1]   first;

  assign hypothesis_valid = photon_valid & vertex_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], hypothesis_valid};
      first <= {first[STAGES-1:1], vertex_first};
    end
  end

  // stage clocks
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;
  logic            weight_clk;
  logic            shift_clk;

  assign stage_enable = {valid[STAGES-1:1], hypothesis_valid};

  for (genvar i = 1; i <= STAGES; i++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[i]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[i])
    );
  end

  // Weights and shift are taken together as slot 0 enters E9, since one register
  // write changes all three, and the shift follows slot 0 into E10. Every slot of
  // a crossing thus sees one setting. The copies also carry the load condition as
  // an enable, because in test mode every clock gate is open.
  clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (first[8]),
    .test_enable(test_enable),
    .gated_clk  (weight_clk)
  );

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (first[9]),
    .test_enable(test_enable),
    .gated_clk  (shift_clk)
  );

  // E1 differences
  logic [DZ_W-1:0]    dz_e1;
  logic [DZ_W-1:0]    dzp_e1;
  logic [TDIFF_W-1:0] tdiff_e1;
  logic [R2_W-1:0]    r2_e1;

  always_ff @(posedge stage_clk[1]) begin
    dz_e1 <= {photon_zcell[Z_W-1], photon_zcell} - {vertex_z[Z_W-1], vertex_z};
    dzp_e1 <= {photon_zpnt[Z_W-1], photon_zpnt} - {vertex_z[Z_W-1], vertex_z};
    tdiff_e1 <= {photon_tcl[TCL_W-1], photon_tcl} - {{2{vertex_t[T_W-1]}}, vertex_t};
    r2_e1 <= photon_r2;
  end

  // E2 radicand
  logic [RAD_W-1:0]   radicand;
  logic [RAD_W-1:0]   radicand_e2;
  logic [DZ_W-1:0]    dzp_e2;
  logic [TDIFF_W-1:0] tdiff_e2;

  radicand_sum u_radicand (
    .dz      (dz_e1),
    .r2      (r2_e1),
    .radicand(radicand)
  );

  always_ff @(posedge stage_clk[2]) begin
    radicand_e2 <= radicand;
    dzp_e2 <= dzp_e1;
    tdiff_e2 <= tdiff_e1;
  end

  // E3 to E7 flight path, last root bit in E8
  logic [ROOT_W-1:0] root;

  isqrt_pipe u_root (
    .stage_clk(stage_clk[7:3]),
    .radicand (radicand_e2),
    .root     (root)
  );

  logic [TDIFF_W-1:0] tdiff_e3;
  logic [TDIFF_W-1:0] tdiff_e4;
  logic [TDIFF_W-1:0] tdiff_e5;
  logic [TDIFF_W-1:0] tdiff_e6;
  logic [TDIFF_W-1:0] tdiff_e7;
  logic [DZ_W-1:0]    dzp_e3;
  logic [DZ_W-1:0]    dzp_e4;
  logic [DZ_W-1:0]    dzp_e5;
  logic [DZ_W-1:0]    dzp_e6;
  logic [DZ_W-1:0]    dzp_e7;

  always_ff @(posedge stage_clk[3]) begin
    tdiff_e3 <= tdiff_e2;
    dzp_e3 <= dzp_e2;
  end

  always_ff @(posedge stage_clk[4]) begin
    tdiff_e4 <= tdiff_e3;
    dzp_e4 <= dzp_e3;
  end

  always_ff @(posedge stage_clk[5]) begin
    tdiff_e5 <= tdiff_e4;
    dzp_e5 <= dzp_e4;
  end

  always_ff @(posedge stage_clk[6]) begin
    tdiff_e6 <= tdiff_e5;
    dzp_e6 <= dzp_e5;
  end

  always_ff @(posedge stage_clk[7]) begin
    tdiff_e7 <= tdiff_e6;
    dzp_e7 <= dzp_e6;
  end

  // E8 time residual
  logic signed [DT_W-1:0] dt_e8;
  logic [DZ_W-1:0]        dzp_e8;

  always_ff @(posedge stage_clk[8]) begin
    dt_e8 <= {tdiff_e7[TDIFF_W-1], tdiff_e7} - {2'b00, root};
    dzp_e8 <= dzp_e7;
  end

  // E9 both squares and the saturated residual
  logic [DT_SQ_W-1:0] dt_square;
  logic [DZ_SQ_W-1:0] dzp_square;
  logic [RESID_W-1:0] resid;
  logic [DT_SQ_W-1:0] dt_square_e9;
  logic [DZ_SQ_W-1:0] dzp_square_e9;
  logic [RESID_W-1:0] resid_e9;
  logic [W_W-1:0]     weight_t_copy;
  logic [W_W-1:0]     weight_z_copy;
  logic [SHIFT_W-1:0] shift_copy_e9;

  square_dt u_dt_square (
    .dt    (dt_e8),
    .square(dt_square)
  );

  square_diff u_dzp_square (
    .dzp   (dzp_e8),
    .square(dzp_square)
  );

  always_comb begin
    if (dt_e8 > DT_LIMIT) begin
      resid = RESID_HIGH;
    end else if (dt_e8 < -DT_LIMIT) begin
      resid = RESID_LOW;
    end else begin
      resid = dt_e8[RESID_W-1:0];
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    dt_square_e9 <= dt_square;
    dzp_square_e9 <= dzp_square;
    resid_e9 <= resid;
  end

  always_ff @(posedge weight_clk) begin
    if (first[8]) begin
      weight_t_copy <= weight_t;
      weight_z_copy <= weight_z;
      shift_copy_e9 <= shift;
    end
  end

  // E10 weighted tree and the low half of the final adder
  logic [SUM_W-1:0]       sum_row;
  logic [SUM_W-1:0]       carry_row;
  logic [LOW_W:0]         low_total;
  logic [LOW_W-1:0]       low_e10;
  logic                   low_carry_e10;
  logic [SUM_W-LOW_W-1:0] sum_high_e10;
  logic [SUM_W-LOW_W-1:0] carry_high_e10;
  logic [RESID_W-1:0]     resid_e10;
  logic [SHIFT_W-1:0]     shift_copy;

  weighted_sum u_weighted (
    .weight_t  (weight_t_copy),
    .weight_z  (weight_z_copy),
    .dt_square (dt_square_e9),
    .dzp_square(dzp_square_e9),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

  assign low_total = {1'b0, sum_row[LOW_W-1:0]} + {1'b0, carry_row[LOW_W-1:0]};

  always_ff @(posedge stage_clk[10]) begin
    low_e10 <= low_total[LOW_W-1:0];
    low_carry_e10 <= low_total[LOW_W];
    sum_high_e10 <= sum_row[SUM_W-1:LOW_W];
    carry_high_e10 <= carry_row[SUM_W-1:LOW_W];
    resid_e10 <= resid_e9;
  end

  always_ff @(posedge shift_clk) begin
    if (first[9]) begin
      shift_copy <= shift_copy_e9;
    end
  end

  // E11 high half of the final adder, shift and saturation
  logic [SUM_W-1:0]  total;
  logic [CHI2_W-1:0] scaled;
  logic [SUM_W-1:0]  overflow_mask;
  logic              overflow;
  logic [CHI2_W-1:0] chi2;

  assign total = {sum_high_e10 + carry_high_e10 + (SUM_W - LOW_W)'(low_carry_e10), low_e10};
  assign scaled = CHI2_W'(total >> shift_copy);

  // Overflow is read from the unshifted sum through a mask of the bits at and
  // above 16 + shift, so the or-tree runs beside the shifter instead of after it.
  assign overflow_mask = CHI2_OVERFLOW << shift_copy;
  assign overflow = |(total & overflow_mask);
  assign chi2 = overflow ? '1 : scaled;

  always_ff @(posedge stage_clk[11]) begin
    result_chi2 <= chi2;
    result_resid <= resid_e10;
  end

  assign result_valid = valid[STAGES];
  assign result_first = first[STAGES];

endmodule
