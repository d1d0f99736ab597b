// Macro as seen by the scan shift testbench
module scan_dut (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  // Both clocks shift at the same 40 ns, and no chain mixes them.
  tof3_top u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  ('0),
    .cl_data   ('0),
    .cl_first  (1'b0),
    .vx_valid  ('0),
    .vx_data   ('0),
    .vx_first  (1'b0),
    .res_valid (),
    .res_data  (),
    .cfg_clk   (clk),
    .cfg_rst_n (rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
