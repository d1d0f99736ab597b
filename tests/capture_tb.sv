// Scan capture with every clock gate's enable stuck at 0 and at 1
module capture_tb;
  timeunit 1ns;
  timeprecision 10ps;

  `include "capture_faults.svh"

  localparam time PERIOD = 40ns;
  localparam int FAULTS = 2 * GATES;
  localparam int ALL_PATTERNS = PATTERNS + DIRECTED;
  localparam int REPORTED = 5;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SHIFT = longest();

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

  // directed loads, -1 where the bit stays random
  byte directed_load [DIRECTED_ROWS][BITS];

  // The load of a pattern is a hash of its position, so it is the same for every capture.
  function automatic bit load_bit(int pattern, int position);
    logic [31:0] state = 32'(pattern) * 32'h9E37_79B9 + 32'(position) + 32'h2468_ACE1;
    if (pattern >= PATTERNS && directed_load[pattern - PATTERNS][position] >= 0)
      return directed_load[pattern - PATTERNS][position][0];
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
    state ^= state >> 15;
    state *= 32'h846C_A68B;
    state ^= state >> 16;
    return state[7];
  endfunction

  logic unload [BITS];
  logic good [BITS];

  // fault-free captures
  logic enable_at [ALL_PATTERNS][GATES];
  logic test_enable_at [ALL_PATTERNS][GATES];
  bit changed_at [ALL_PATTERNS][GATES];
  int unknown_bits;
  int unknown_by_unit [UNITS];
  int masked_bits;

  // faulty captures: [0] in a group, [1] alone, [2] directed
  bit tried [3][FAULTS];
  bit seen_at [3][FAULTS][ALL_PATTERNS];
  bit unknown_at [3][FAULTS][ALL_PATTERNS];
  int stray;
  int fault_of_gate [GATES];

  task automatic judge(int pattern, int group);
    if (group < 0) begin
      for (int gate = 0; gate < GATES; gate++) changed_at[pattern][gate] = 1'b0;
      foreach (good[position]) begin
        good[position] = unload[position];
        if (BIT_MASKED[position]) begin
          masked_bits++;
        end else if ($isunknown(unload[position])) begin
          unknown_bits++;
          unknown_by_unit[BIT_UNIT[position]]++;
        end else if (BIT_GATE[position] >= 0 && unload[position] != load_bit(pattern, position)) begin
          changed_at[pattern][BIT_GATE[position]] = 1'b1;
        end
      end
      return;
    end

    fault_of_gate = '{default: -1};
    for (int member = GROUP_FIRST[group]; member < GROUP_FIRST[group + 1]; member++)
      fault_of_gate[GROUP_FAULT[member] / 2] = GROUP_FAULT[member];
    foreach (unload[position]) begin
      automatic int fault;
      if (BIT_MASKED[position] || $isunknown(good[position]) || unload[position] === good[position]) continue;
      fault = (BIT_GATE[position] >= 0) ? fault_of_gate[BIT_GATE[position]] : -1;
      if (fault < 0) begin
        if (stray < REPORTED)
          $display("pattern %0d group %0d: bit %0d differs behind no faulted clock gate", pattern, group, position);
        stray++;
      end else if ($isunknown(unload[position])) begin
        unknown_at[GROUP_KIND[group]][fault][pattern] = 1'b1;
      end else begin
        seen_at[GROUP_KIND[group]][fault][pattern] = 1'b1;
      end
    end
    for (int member = GROUP_FIRST[group]; member < GROUP_FIRST[group + 1]; member++)
      tried[GROUP_KIND[group]][GROUP_FAULT[member]] = 1'b1;
  endtask

  // Each frame unloads the previous capture while it loads the next pattern. Inputs change
  // and outputs are sampled at the falling edge, so position p of a chain leaves in shift
  // cycle p and a bit sent in cycle c comes to rest SHIFT - 1 - c positions before scan_in.
  // The faults run alone take only the first ALONE_PATTERNS patterns, and a directed pattern
  // runs only fault-free and with its own fault.
  int frame_pattern [$];
  int frame_group [$];

  initial begin
    foreach (directed_load[row, position]) directed_load[row][position] = -1;
    for (int pattern = 0; pattern < DIRECTED; pattern++)
      for (int entry = DIRECTED_FIRST[pattern]; entry < DIRECTED_FIRST[pattern + 1]; entry++)
        directed_load[pattern][DIRECTED_BIT[entry]] = byte'(DIRECTED_VALUE[entry]);

    for (int pattern = 0; pattern < PATTERNS; pattern++)
      for (int group = -1; group < GROUPS; group++)
        if (group < 0 || GROUP_KIND[group] == 0 || (GROUP_KIND[group] == 1 && pattern < ALONE_PATTERNS)) begin
          frame_pattern.push_back(pattern);
          frame_group.push_back(group);
        end
    for (int pattern = 0; pattern < DIRECTED; pattern++) begin
      frame_pattern.push_back(PATTERNS + pattern);
      frame_group.push_back(-1);
      frame_pattern.push_back(PATTERNS + pattern);
      frame_group.push_back(DIRECTED_GROUP[pattern]);
    end

    for (int frame = 0; frame <= frame_group.size(); frame++) begin
      automatic bit last = frame == frame_group.size();

      // shift
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        @(negedge clk);
        if (cycle == 0) begin
          scan_en = 1'b1;
          if (frame > 0 && frame_group[frame - 1] >= 0)
            for (int member = GROUP_FIRST[frame_group[frame - 1]]; member < GROUP_FIRST[frame_group[frame - 1] + 1]; member++)
              release_gate(GROUP_FAULT[member] / 2);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
          automatic int position = cycle - (SHIFT - LENGTH[chain]);
          if (frame > 0 && cycle < LENGTH[chain]) unload[OFFSET[chain] + cycle] = scan_out[chain];
          scan_in[chain] = (!last && position >= 0) ? load_bit(frame_pattern[frame], OFFSET[chain] + position) : 1'b0;
        end
      end
      if (frame > 0) judge(frame_pattern[frame - 1], frame_group[frame - 1]);
      if (last) break;

      // capture
      @(negedge clk);
      scan_en = 1'b0;
      if (frame_group[frame] >= 0)
        for (int member = GROUP_FIRST[frame_group[frame]]; member < GROUP_FIRST[frame_group[frame] + 1]; member++)
          force_gate(GROUP_FAULT[member] / 2, GROUP_FAULT[member] % 2);
      #(PERIOD / 4);
      if (frame_group[frame] < 0)
        for (int gate = 0; gate < GATES; gate++) begin
          enable_at[frame_pattern[frame]][gate] = gate_enable(gate);
          test_enable_at[frame_pattern[frame]][gate] = gate_test_enable(gate);
        end
    end
    summary(frame_group.size());
  end

  function automatic int directed_at(int fault);
    for (int pattern = 0; pattern < DIRECTED; pattern++)
      if (2 * DIRECTED_GATE[pattern] == fault) return pattern;
    return -1;
  endfunction

  function automatic string cause(int fault);
    automatic int gate = fault / 2;
    automatic bit value = fault % 2;
    automatic int through_test = 0;
    automatic int unknown = 0;
    automatic int flips = 0;
    automatic int changed = 0;
    automatic int unknown_only = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      if (test_enable_at[pattern][gate] === 1'b1) through_test++;
    if (through_test == PATTERNS) return "gate open through SCE in every pattern";
    if (GATE_FLOPS[gate] == 0) return "no compared flop behind the gate";
    through_test = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (test_enable_at[pattern][gate] === 1'b1) through_test++;
      else if ($isunknown(enable_at[pattern][gate]) || $isunknown(test_enable_at[pattern][gate])) unknown++;
      else if (enable_at[pattern][gate] != value) begin
        flips++;
        changed += changed_at[pattern][gate];
        unknown_only += unknown_at[0][fault][pattern] | unknown_at[1][fault][pattern];
      end
    end
    if (flips == 0 && unknown == 0)
      return $sformatf("enable is %0d in every pattern%s, %s", value,
                       through_test ? $sformatf(" with SCE low (%0d open through SCE)", through_test) : "",
                       ENABLE_FLOPS[gate] ? $sformatf("from %0d flops%s%s", ENABLE_FLOPS[gate],
                                                      ENABLE_PORTS[gate] != "" ? " and " : "", ENABLE_PORTS[gate])
                                          : {"from the inputs ", ENABLE_PORTS[gate], " alone, held by the wrapper"});
    if (flips == 0) return $sformatf("enable unknown in %0d patterns, never %0d", unknown, !value);
    if (unknown_only) return $sformatf("differs only in unknown bits, in %0d of %0d patterns", unknown_only, flips);
    if (value == 1'b0 && changed == 0)
      return $sformatf("every flop behind the gate holds D = Q in the %0d patterns that open it", flips);
    if (value == 1'b1)
      return $sformatf("every flop behind the gate holds D = Q in the %0d patterns that close it", flips);
    return $sformatf("not seen in %0d patterns that change the gate", flips);
  endfunction

  task automatic summary(int captures);
    automatic int seen = 0;
    automatic int unseen = 0;
    automatic int disagree = 0;
    automatic int alone = 0;
    automatic int listed = 0;
    automatic int on_target = 0;
    automatic int errors;
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d", chain, LENGTH[chain]);
    $display("patterns %0d and %0d directed, captures %0d, shift %0d cycles of 40 ns each",
             PATTERNS, DIRECTED, captures, SHIFT);
    $display("masked by name (SRAM read data): %0d bits", masked_bits);
    $display("unknown in the fault-free unloads: %0d bits", unknown_bits);
    for (int unit = 0; unit < UNITS; unit++)
      if (unknown_by_unit[unit] != 0) $display("unknown in %s: %0d bits", UNIT_NAME[unit], unknown_by_unit[unit]);

    for (int gate = 0; gate < GATES; gate++) begin
      automatic int ones = 0;
      automatic int through_test = 0;
      automatic int changed = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        ones += enable_at[pattern][gate] === 1'b1;
        through_test += test_enable_at[pattern][gate] === 1'b1;
        changed += changed_at[pattern][gate];
      end
      $display("gate %0d: %s, %0d flops compared, enable 1 in %0d patterns, SCE 1 in %0d, flops changed in %0d",
               gate, GATE_NAME[gate], GATE_FLOPS[gate], ones, through_test, changed);
    end

    for (int fault = 0; fault < FAULTS; fault++) begin
      automatic int kind = tried[0][fault] ? 0 : 1;
      automatic bit hit = 1'b0;
      automatic bit hit_alone = 1'b0;
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        hit |= seen_at[kind][fault][pattern];
        hit_alone |= seen_at[1][fault][pattern];
      end
      // A flag gate's enable also opens through the self-test and the reset, so its stuck-at-0
      // counts as seen only on its own directed pattern, where the address decode alone opens it.
      if (directed_at(fault) >= 0) hit = seen_at[2][fault][PATTERNS + directed_at(fault)];
      if (tried[0][fault] && tried[1][fault]) begin
        automatic int differ = 0;
        automatic bit hit_group = 1'b0;
        for (int pattern = 0; pattern < ALONE_PATTERNS; pattern++) begin
          differ += seen_at[0][fault][pattern] != seen_at[1][fault][pattern];
          hit_group |= seen_at[0][fault][pattern];
        end
        alone++;
        if (differ != 0) begin
          $display("disagree: %s stuck at %0d, in %0d of the first %0d patterns (in a group %0s, alone %0s)",
                   GATE_NAME[fault / 2], fault % 2, differ, ALONE_PATTERNS,
                   hit_group ? "seen" : "unseen", hit_alone ? "seen" : "unseen");
          disagree++;
        end
      end
      if (!tried[0][fault] && !tried[1][fault]) continue;
      listed++;
      if (hit) begin
        seen++;
      end else if (directed_at(fault) >= 0 && test_enable_at[PATTERNS + directed_at(fault)][fault / 2] !== 1'b1) begin
        $display("unseen: %s stuck at %0d: not seen on its directed pattern %0d", GATE_NAME[fault / 2], fault % 2,
                 directed_at(fault));
        unseen++;
      end else begin
        $display("unseen: %s stuck at %0d: %s", GATE_NAME[fault / 2], fault % 2, cause(fault));
        unseen++;
      end
    end

    // A directed pattern must open its own flag gate and no other, change a flag behind it
    // and show the gate's enable stuck at 0.
    for (int pattern = 0; pattern < DIRECTED; pattern++) begin
      automatic int at = PATTERNS + pattern;
      automatic int gate = DIRECTED_GATE[pattern];
      automatic int others = 0;
      automatic bit hit = seen_at[2][2 * gate][at];
      automatic bit good;
      for (int other = 0; other < DIRECTED; other++)
        if (DIRECTED_GATE[other] != gate && enable_at[at][DIRECTED_GATE[other]] !== 1'b0) others++;
      good = enable_at[at][gate] === 1'b1 && changed_at[at][gate] && others == 0 && hit;
      on_target += good;
      $display("directed %0d: %s, flag address %0d, enable %b, flags changed %0d, %s, stuck at 0 %s%s",
               pattern, GATE_NAME[gate], DIRECTED_ADDRESS[pattern], enable_at[at][gate], changed_at[at][gate],
               $sformatf("other flag gates open %0d", others), hit ? "seen" : "unseen", good ? "" : ", OFF TARGET");
    end

    if (listed != LISTED) $fatal(1, "%0d faults tried, %0d listed", listed, LISTED);
    $display("gates %0d, faults %0d, seen %0d, unseen %0d", GATES, listed, seen, unseen);
    $display("faults also run alone %0d, verdicts that disagree %0d, differences behind no faulted gate %0d",
             alone, disagree, stray);
    $display("directed patterns %0d, on target %0d, off target %0d", DIRECTED, on_target, DIRECTED - on_target);
    errors = unseen + disagree + stray + DIRECTED - on_target;
    if (errors != 0) begin
      if (on_target == DIRECTED)
        $display("CAPTURE CHECK FAIL (%0d unseen, %0d disagree, %0d stray)", unseen, disagree, stray);
      else
        $display("CAPTURE CHECK FAIL (%0d unseen, %0d disagree, %0d stray), %0d directed patterns off target",
                 unseen, disagree, stray, DIRECTED - on_target);
      $fatal(1, "capture check failed");
    end
    $display("CAPTURE CHECK PASS (%0d faults seen in %0d patterns and %0d directed)", seen, PATTERNS, DIRECTED);
    $finish;
  endtask

endmodule
