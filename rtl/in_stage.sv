// Pin registers of the cluster and vertex streams
module in_stage
  import tof_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [CL_WORDS-1:0]             cl_valid,
  // reserved bits [63:53] of each cluster word and [31:28] of each vertex word are not registered
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CL_WORDS*CL_WIDTH-1:0]    cl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            cl_first,
  input  logic [VX_WORDS-1:0]             vx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [VX_WORDS*VX_WIDTH-1:0]    vx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            vx_first,

  output logic [CL_WORDS-1:0]             cl_valid_q,
  output logic [CL_WORDS*CL_USED_W-1:0]   cl_word_q,
  output logic                            cl_first_q,
  output logic [VX_WORDS-1:0]             vx_valid_q,
  output logic [VX_WORDS*Z_W-1:0]         vx_z_q,
  output logic [VX_WORDS*T_W-1:0]         vx_t_q,
  output logic                            vx_first_q
);

  // qualifiers, cleared so that no pin cycle counts during reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_valid_q <= '0;
      cl_first_q <= 1'b0;
      vx_valid_q <= '0;
      vx_first_q <= 1'b0;
    end else begin
      cl_valid_q <= cl_valid;
      cl_first_q <= cl_first;
      vx_valid_q <= vx_valid;
      vx_first_q <= vx_first;
    end
  end

  // words
  always_ff @(posedge clk) begin
    for (int w = 0; w < CL_WORDS; w++) begin
      cl_word_q[CL_USED_W*w +: CL_USED_W] <= cl_data[CL_WIDTH*w +: CL_USED_W];
    end
    for (int w = 0; w < VX_WORDS; w++) begin
      vx_z_q[Z_W*w +: Z_W] <= vx_data[VX_WIDTH*w + VX_Z_LSB +: Z_W];
      vx_t_q[T_W*w +: T_W] <= vx_data[VX_WIDTH*w + VX_T_LSB +: T_W];
    end
  end

endmodule
