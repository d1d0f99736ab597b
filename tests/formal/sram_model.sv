// Behavioural SRAMs for the formal checks, after the kit's core model

module sram_model #(
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [63:0]       din,
  output logic [63:0]       dout
);

  // The output register has no initial value, so the check sets it from the
  // solver, equal in both copies.
  logic [63:0] read_data;
  logic [63:0] stored_word;

`ifdef ANY_READ
  // A read returns a free input of the lane memory check, so both copies see the same
  // word. This covers every content the array can hold and keeps it out of the solver.
  assign stored_word = (ADDR_W == 8) ? lane_mem_miter.bank_word : lane_mem_miter.table_word;
`else
  logic [63:0] memory [2**ADDR_W] = '{default: '0};

  always_ff @(posedge clk) begin
    if (men & wen) begin
      memory[addr] <= din;
    end
  end

  assign stored_word = memory[addr];
`endif

  // A write with ren high also returns the written word, as the kit model does.
  always_ff @(posedge clk) begin
    if (men & wen) begin
      if (ren) begin
        read_data <= din;
      end
    end else if (men & ren) begin
      read_data <= stored_word;
    end
  end

  assign dout = read_data;

endmodule

module sram_256x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  sram_model #(.ADDR_W(8)) u_core (.*);

endmodule

module sram_512x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  sram_model #(.ADDR_W(9)) u_core (.*);

endmodule
