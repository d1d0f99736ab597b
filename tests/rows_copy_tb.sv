// Copy-back of the simulator's row batch, which the SRAM capture gates' runs use for their
// traces: each row writes one line to the file that +out names, and the check
// (sram-rows-copy in sram_gates.mk) then looks for the file in the row's run folder.
module rows_copy_dut (
  input  logic clk,
  output logic q
);
  always_ff @(posedge clk) q <= ~q;
endmodule

module rows_copy_tb;
  logic  clk = 1'b0;
  logic  q;
  string out_file;
  int    out;

  rows_copy_dut dut (.clk(clk), .q(q));

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("out=%s", out_file)) $fatal(1, "rows_copy_tb: no +out");
    repeat (4) @(posedge clk);
    out = $fopen(out_file, "w");
    if (out == 0) $fatal(1, "rows_copy_tb: cannot write %s", out_file);
    $fdisplay(out, "row file %s, q %b", out_file, q);
    $fclose(out);
    $display("ROWS COPY RUN END");
    $finish;
  end
endmodule
