// Ideal clock gate for the formal checks, in place of the kit cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The latch and AND are the form that yosys formalff -declockgate recognises. It
  // reclocks every register behind the gate on clk with enable | test_enable as its
  // load enable, so the solver sees a single clock.
  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
