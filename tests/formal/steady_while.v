// A value of the register bridge held while the other clock may take it, in plain Verilog for
// the global clock, as clock_ratio.v.
//
// When the value changes at a step, taken may be high neither before nor after that step.
module steady_while #(
  parameter integer WIDTH = 64
) (
  input wire [WIDTH-1:0] value,
  input wire             taken
);

  reg             started = 1'b0;
  reg [WIDTH-1:0] value_last;
  reg             taken_last;

  always @($global_clock) begin
    started <= 1'b1;
    value_last <= value;
    taken_last <= taken;
  end

  always @* begin
    if (started && value != value_last) begin
      steady: assert (!taken_last && !taken);
    end
  end

endmodule
