// Scan shift through every chain of a stitched netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;
  import scan_chains_pkg::*;

  localparam time PERIOD = 40ns;
  localparam int REPORTED = 5;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    return result;
  endfunction

  // Each segment outlasts the longest chain, so every chain is flushed before a
  // single bit is sent, and the random part is compared over more than twice its length.
  localparam int SEGMENT = longest() + 8;
  localparam int ONE_AT = SEGMENT;
  localparam int ONES_FROM = ONE_AT + SEGMENT;
  localparam int ZERO_AT = ONES_FROM + SEGMENT;
  localparam int RANDOM_FROM = ZERO_AT + SEGMENT;
  localparam int CYCLES = RANDOM_FROM + 3 * longest() + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];

  // patterns: flush with 0, one 1, flush with 1, one 0, then random bits
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'hACE1_2468 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < ONES_FROM) begin
          sent[chain][cycle] = (cycle == ONE_AT);
        end else if (cycle < RANDOM_FROM) begin
          sent[chain][cycle] = (cycle != ZERO_AT);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][cycle] = state[0];
        end
      end
      one_seen[chain] = -1;
      zero_seen[chain] = -1;
    end
  end

  // Inputs change and outputs are sampled at the falling edge, so the output seen
  // in cycle n was shifted in at cycle n - LENGTH.
  initial begin
    automatic int errors = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          automatic logic seen = scan_out[chain];
          automatic bit expected = sent[chain][cycle - LENGTH[chain]];
          compared[chain]++;
          if (seen !== expected) begin
            if ($isunknown(seen)) unknowns[chain]++;
            if (mismatches[chain] < REPORTED)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
            mismatches[chain]++;
          end
        end
        if (cycle > ONE_AT && cycle < ONES_FROM && scan_out[chain] === 1'b1 && one_seen[chain] < 0)
          one_seen[chain] = cycle - ONE_AT;
        if (cycle > ZERO_AT && cycle < RANDOM_FROM && scan_out[chain] === 1'b0 && zero_seen[chain] < 0)
          zero_seen[chain] = cycle - ZERO_AT;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one out after %0d, walking zero after %0d, %0d bits compared, %0d mismatches (%0d unknown)",
               chain, LENGTH[chain], one_seen[chain], zero_seen[chain], compared[chain],
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || one_seen[chain] != LENGTH[chain] || zero_seen[chain] != LENGTH[chain])
        errors++;
    end
    if (errors != 0) begin
      $display("SCAN SHIFT FAIL (%0d of %0d chains)", errors, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS (%0d chains, %0d cycles of 40 ns)", CHAINS, CYCLES);
    $finish;
  end

endmodule
