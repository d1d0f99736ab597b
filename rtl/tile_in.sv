// Input registers of the evaluator tile
//
// The photons are held at the tile ports for the three cycles of a crossing, so
// their registers load once, in the cycle that vx_first marks, and keep the
// photon for all three slots. The vertex registers load every cycle that carries
// a valid vertex, and the configuration is registered every cycle.
module tile_in
  import tof_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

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

  output logic [N_LANES-1:0]         photon_valid,
  output logic [TCL_W*N_LANES-1:0]   photon_tcl,
  output logic [R2_W*N_LANES-1:0]    photon_r2,
  output logic [Z_W*N_LANES-1:0]     photon_zcell,
  output logic [Z_W*N_LANES-1:0]     photon_zpnt,
  output logic                       vertex_first,
  output logic                       vertex_valid,
  output logic [Z_W-1:0]             vertex_z,
  output logic [T_W-1:0]             vertex_t,
  output logic [W_W-1:0]             weight_t,
  output logic [W_W-1:0]             weight_z,
  output logic [SHIFT_W-1:0]         shift
);

  // control, never gated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_valid <= '0;
      vertex_first <= 1'b0;
      vertex_valid <= 1'b0;
    end else begin
      if (vx_first) begin
        photon_valid <= bc_valid;
      end
      vertex_first <= vx_first;
      vertex_valid <= vx_valid;
    end
  end

  // Photon registers load only at vx_first. The enable repeats the clock gate's
  // condition so that they also hold in test mode, when every gate is open.
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    logic               photon_clk;
    logic [TCL_W-1:0]   tcl_q;
    logic [R2_W-1:0]    r2_q;
    logic [Z_W-1:0]     zcell_q;
    logic [Z_W-1:0]     zpnt_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (vx_first & bc_valid[l]),
      .test_enable(test_enable),
      .gated_clk  (photon_clk)
    );

    always_ff @(posedge photon_clk) begin
      if (vx_first) begin
        tcl_q <= bc_tcl[TCL_W*l +: TCL_W];
        r2_q <= bc_r2[R2_W*l +: R2_W];
        zcell_q <= bc_zcell[Z_W*l +: Z_W];
        zpnt_q <= bc_zpnt[Z_W*l +: Z_W];
      end
    end

    assign photon_tcl[TCL_W*l +: TCL_W] = tcl_q;
    assign photon_r2[R2_W*l +: R2_W] = r2_q;
    assign photon_zcell[Z_W*l +: Z_W] = zcell_q;
    assign photon_zpnt[Z_W*l +: Z_W] = zpnt_q;
  end

  // vertex
  logic vertex_clk;

  clock_gate u_vertex_gate (
    .clk        (clk),
    .enable     (vx_valid),
    .test_enable(test_enable),
    .gated_clk  (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    vertex_z <= vx_z;
    vertex_t <= vx_t;
  end

  // configuration
  always_ff @(posedge clk) begin
    weight_t <= cf_wt;
    weight_z <= cf_wz;
    shift <= cf_shift;
  end

endmodule
