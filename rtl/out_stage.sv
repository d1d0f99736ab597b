// Result register at the east pins
module out_stage
  import tof_pkg::*;
#(
  parameter bit DELAYED_VETO = DELAYED_VETO_DEFAULT
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             result_valid,
  input  logic [RES_W-1:0] result_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             cfg_veto,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             res_valid,
  output logic [RES_W-1:0] res_data
);

  logic [RES_W-1:0] result_kept;

  // delayed veto on framing disagreement
  if (DELAYED_VETO) begin : g_veto
    always_comb begin
      result_kept = result_data;
      for (int l = 0; l < N_LANES; l++) begin
        result_kept[LANE_RES_W*l + LANE_DELAYED_BIT] = result_data[LANE_RES_W*l + LANE_DELAYED_BIT] & ~(cfg_veto & result_data[RES_STATUS_LSB]);
      end
    end
  end else begin : g_no_veto
    assign result_kept = result_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= result_valid;
      if (result_valid) begin
        res_data <= result_kept;
      end
    end
  end

endmodule
