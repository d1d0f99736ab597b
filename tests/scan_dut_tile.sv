// Tile as seen by the scan shift testbench
module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [0:0] scan_in,
  output logic [0:0] scan_out
);

  tof3_tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0]),
    .bc_valid  ('0),
    .bc_tcl    ('0),
    .bc_r2     ('0),
    .bc_zcell  ('0),
    .bc_zpnt   ('0),
    .vx_first  (1'b0),
    .vx_valid  (1'b0),
    .vx_z      ('0),
    .vx_t      ('0),
    .cf_wt     ('0),
    .cf_wz     ('0),
    .cf_shift  ('0),
    .pr_valid  (),
    .pr_hit    (),
    .pr_chi2   (),
    .pr_slot   (),
    .pr_resid  ()
  );

endmodule
