// Clock relation of the register bridge's proof, in plain Verilog because the global clock
// of the multiclock check is written as $global_clock, which the SystemVerilog reader does
// not take.
//
// slow_clk rises only after at least RATIO (the macro CLOCK_RATIO) rising edges of fast_clk since its last rise.
// The two clocks otherwise have any phase. The count starts saturated, so the first rise of
// slow_clk is free.
module clock_ratio #(
  parameter integer RATIO = `CLOCK_RATIO
) (
  input wire fast_clk,
  input wire slow_clk
);

  reg       fast_last = 1'b0;
  reg       slow_last = 1'b0;
  reg [2:0] fast_rises = 3'd7;

  wire fast_rise = fast_clk & ~fast_last;
  wire slow_rise = slow_clk & ~slow_last;

  always @($global_clock) begin
    fast_last <= fast_clk;
    slow_last <= slow_clk;
    if (slow_rise) begin
      fast_rises <= {2'b00, fast_rise};
    end else if (fast_rise && fast_rises != 3'd7) begin
      fast_rises <= fast_rises + 3'd1;
    end
  end

  always @* begin
    if (slow_rise) begin
      assume (fast_rises >= RATIO);
    end
  end

endmodule
