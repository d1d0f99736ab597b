// Evaluator tile, hardened once and placed four times in the macro
//
// The tile tests every broadcast photon against its own vertex of each slot, one
// evaluator per lane, and reports each lane's best slot and its slot-0 residual
// once per crossing. Every input is registered at the tile edge and every output
// comes from a flop.
module tof3_tile
  import tof_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       scan_en,
  // kept for the frozen pins, unread since the clock gates open for shift only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  // The chain is stitched after synthesis, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       scan_out,

  input  logic [N_LANES-1:0]         bc_valid,
  input  logic [TCL_W*N_LANES-1:0]   bc_tcl,
  input  logic [R2_W*N_LANES-1:0]    bc_r2,
  input  logic [Z_W*N_LANES-1:0]     bc_zcell,
  input  logic [Z_W*N_LANES-1:0]     bc_zpnt,

  input  logic                       vx_first,
  input  logic                       vx_valid,
  input  logic [Z_W-1:0]             vx_z,
  input  logic [T_W-1:0]             vx_t,

  input  logic [W_W-1:0]             cf_wt,
  input  logic [W_W-1:0]             cf_wz,
  input  logic [SHIFT_W-1:0]         cf_shift,

  output logic                       pr_valid,
  output logic [N_LANES-1:0]         pr_hit,
  output logic [CHI2_W*N_LANES-1:0]  pr_chi2,
  output logic [SLOT_W*N_LANES-1:0]  pr_slot,
  output logic [RESID_W*N_LANES-1:0] pr_resid
);

  logic test_enable;

  assign test_enable = scan_en;
  assign scan_out = 1'b0;

  // input registers
  logic [N_LANES-1:0]       photon_valid;
  logic [TCL_W*N_LANES-1:0] photon_tcl;
  logic [R2_W*N_LANES-1:0]  photon_r2;
  logic [Z_W*N_LANES-1:0]   photon_zcell;
  logic [Z_W*N_LANES-1:0]   photon_zpnt;
  logic                     vertex_first;
  logic                     vertex_valid;
  logic [Z_W-1:0]           vertex_z;
  logic [T_W-1:0]           vertex_t;
  logic [W_W-1:0]           weight_t;
  logic [W_W-1:0]           weight_z;
  logic [SHIFT_W-1:0]       shift;

  tile_in u_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .bc_valid    (bc_valid),
    .bc_tcl      (bc_tcl),
    .bc_r2       (bc_r2),
    .bc_zcell    (bc_zcell),
    .bc_zpnt     (bc_zpnt),
    .vx_first    (vx_first),
    .vx_valid    (vx_valid),
    .vx_z        (vx_z),
    .vx_t        (vx_t),
    .cf_wt       (cf_wt),
    .cf_wz       (cf_wz),
    .cf_shift    (cf_shift),
    .photon_valid(photon_valid),
    .photon_tcl  (photon_tcl),
    .photon_r2   (photon_r2),
    .photon_zcell(photon_zcell),
    .photon_zpnt (photon_zpnt),
    .vertex_first(vertex_first),
    .vertex_valid(vertex_valid),
    .vertex_z    (vertex_z),
    .vertex_t    (vertex_t),
    .weight_t    (weight_t),
    .weight_z    (weight_z),
    .shift       (shift)
  );

  // evaluators, one per lane
  logic [N_LANES-1:0]         result_valid;
  logic [N_LANES-1:0]         result_first;
  logic [CHI2_W*N_LANES-1:0]  result_chi2;
  logic [RESID_W*N_LANES-1:0] result_resid;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    evaluator u_evaluator (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .photon_valid(photon_valid[l]),
      .photon_tcl  (photon_tcl[TCL_W*l +: TCL_W]),
      .photon_r2   (photon_r2[R2_W*l +: R2_W]),
      .photon_zcell(photon_zcell[Z_W*l +: Z_W]),
      .photon_zpnt (photon_zpnt[Z_W*l +: Z_W]),
      .vertex_first(vertex_first),
      .vertex_valid(vertex_valid),
      .vertex_z    (vertex_z),
      .vertex_t    (vertex_t),
      .weight_t    (weight_t),
      .weight_z    (weight_z),
      .shift       (shift),
      .result_valid(result_valid[l]),
      .result_first(result_first[l]),
      .result_chi2 (result_chi2[CHI2_W*l +: CHI2_W]),
      .result_resid(result_resid[RESID_W*l +: RESID_W])
    );
  end

  // best per lane, output flops
  tile_best u_best (
    .clk         (clk),
    .rst_n       (rst_n),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_chi2 (result_chi2),
    .result_resid(result_resid),
    .pr_valid    (pr_valid),
    .pr_hit      (pr_hit),
    .pr_chi2     (pr_chi2),
    .pr_slot     (pr_slot),
    .pr_resid    (pr_resid)
  );

endmodule
