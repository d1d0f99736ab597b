// Read data of the register bridge held while a completion is on its way, in plain Verilog
// for the global clock, as clock_ratio.v.
//
// When read_data changes at a step, no completion may be in flight before or after that
// step: the configuration side must never copy a word that is changing.
module answer_steady #(
  parameter integer WIDTH = 32
) (
  input wire [WIDTH-1:0] read_data,
  input wire             in_flight
);

  reg             started = 1'b0;
  reg [WIDTH-1:0] read_data_last;
  reg             in_flight_last;

  always @($global_clock) begin
    started <= 1'b1;
    read_data_last <= read_data;
    in_flight_last <= in_flight;
  end

  always @* begin
    if (started && read_data != read_data_last) begin
      answer_steady: assert (!in_flight_last && !in_flight);
    end
  end

endmodule
