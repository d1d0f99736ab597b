// Result register at the east pins
module out_stage
  import tof_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             result_valid,
  input  logic [RES_W-1:0] result_data,
  output logic             res_valid,
  output logic [RES_W-1:0] res_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= result_valid;
      if (result_valid) begin
        res_data <= result_data;
      end
    end
  end

endmodule
