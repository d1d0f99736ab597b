// Photon broadcast register, loaded once per bank read
module bcast
  import tof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     photon_load,
  input  logic [N_LANES-1:0]       photon_valid,
  input  logic [TCL_W*N_LANES-1:0] photon_tcl,
  input  logic [R2_W*N_LANES-1:0]  photon_r2,
  input  logic [Z_W*N_LANES-1:0]   photon_zcell,
  input  logic [Z_W*N_LANES-1:0]   photon_zpnt,

  output logic [N_LANES-1:0]       bc_valid,
  output logic [TCL_W*N_LANES-1:0] bc_tcl,
  output logic [R2_W*N_LANES-1:0]  bc_r2,
  output logic [Z_W*N_LANES-1:0]   bc_zcell,
  output logic [Z_W*N_LANES-1:0]   bc_zpnt
);

  logic photon_clk;

  // The vertex crossing paired with these photons starts 0 to 2 cycles after
  // they arrive, since the bank read phase is fixed, and they stay until the
  // photons of the next read come 3 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else if (photon_load) begin
      bc_valid <= photon_valid;
    end
  end

  clock_gate u_photon_gate (
    .clk        (clk),
    .enable     (photon_load),
    .test_enable(test_enable),
    .gated_clk  (photon_clk)
  );

  always_ff @(posedge photon_clk) begin
    bc_tcl <= photon_tcl;
    bc_r2 <= photon_r2;
    bc_zcell <= photon_zcell;
    bc_zpnt <= photon_zpnt;
  end

endmodule
