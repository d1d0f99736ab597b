// SRAM self-test of tof3_top through the register port, fault-free and with words upset
module bist_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;
  localparam int POLL_LIMIT = 400;
  localparam int MACROS = 2 * N_LANES;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_SEL = 8'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_ADDR = 8'h11;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA0 = 8'h12;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA1 = 8'h13;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_CMD = 8'h14;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_CMD = 8'h18;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_STATUS = 8'h19;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_FAIL = 8'h1A;

  localparam logic [31:0] KEY = 32'h4D425401;
  localparam logic [31:0] ID_VALUE = {24'h544F46, 4'd2, 4'(N_LANES)};
  localparam logic [31:0] STATUS_PASS = 32'h0000_0006;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic res_valid;
  logic [RES_W-1:0] res_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  reg_host host (.cfg_clk(cfg_clk));

  tof3_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  ('0),
    .cl_data   ('0),
    .cl_first  (1'b0),
    .vx_valid  ('0),
    .vx_data   ('0),
    .vx_first  (1'b0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (host.reg_req),
    .reg_we    (host.reg_we),
    .reg_addr  (host.reg_addr),
    .reg_wdata (host.reg_wdata),
    .reg_ack   (host.reg_ack),
    .reg_rdata (host.reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // Cycle n runs from the n-th rising edge of clk to the next one, and the
  // design is observed at the falling edge.
  longint cycle = 0;
  always @(posedge clk) cycle++;

  // start performed by the core, and the voted running bit
  wire start_now = dut.u_reg_file.bist_start;
  wire running = dut.u_reg_file.bist_run;

  longint start_cycle;
  longint first_busy;
  longint last_busy;
  longint busy_cycles;
  int     starts;

  // SRAM-facing flops of every macro, bank then table of each lane
  wire [MACROS-1:0] men;
  wire [MACROS-1:0] wen;
  wire [MACROS-1:0] ren;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane_view
    assign men[l] = dut.g_lane[l].u_lane_mem.bank_men;
    assign wen[l] = dut.g_lane[l].u_lane_mem.bank_wen;
    assign ren[l] = dut.g_lane[l].u_lane_mem.bank_ren;
    assign men[N_LANES+l] = dut.g_lane[l].u_lane_mem.table_men;
    assign wen[N_LANES+l] = dut.g_lane[l].u_lane_mem.table_wen;
    assign ren[N_LANES+l] = dut.g_lane[l].u_lane_mem.table_ren;
  end

  int     reads [MACROS];
  int     writes [MACROS];
  int     misused;
  int     idle_enabled;
  longint first_access;
  longint last_access;

  task automatic clear_counts();
    starts = 0;
    busy_cycles = 0;
    first_busy = -1;
    last_busy = -1;
    start_cycle = -1;
    misused = 0;
    idle_enabled = 0;
    first_access = -1;
    last_access = -1;
    foreach (reads[m]) begin
      reads[m] = 0;
      writes[m] = 0;
    end
  endtask

  always @(negedge clk) begin
    if (start_now === 1'b1) begin
      starts++;
      start_cycle = cycle;
    end
    if (running === 1'b1) begin
      busy_cycles++;
      if (first_busy < 0) first_busy = cycle;
      last_busy = cycle;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (men[m] === 1'b1) begin
        if (first_access < 0) first_access = cycle;
        last_access = cycle;
        if (ren[m] === 1'b1) reads[m]++;
        if (wen[m] === 1'b1) writes[m]++;
        if (wen[m] !== 1'b1 && ren[m] !== 1'b1) idle_enabled++;
      end
      if ((wen[m] === 1'b1 && ren[m] === 1'b1) || ((wen[m] === 1'b1 || ren[m] === 1'b1) && men[m] !== 1'b1))
        misused++;
    end
  end

  // model arrays of the kit's SRAMs
  task automatic upset(input bit in_table, input int lane, input int address, input logic [63:0] mask);
    case ({in_table, 2'(lane)})
      3'b000: dut.g_lane[0].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
      3'b001: dut.g_lane[1].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
      3'b010: dut.g_lane[2].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
      3'b100: dut.g_lane[0].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
      3'b101: dut.g_lane[1].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
      default: dut.g_lane[2].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] ^= mask;
    endcase
  endtask

  function automatic logic [63:0] word_of(input int macro, input int address);
    case (macro)
      0: return dut.g_lane[0].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.g_lane[1].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.g_lane[2].u_lane_mem.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.g_lane[0].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.g_lane[1].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.g_lane[2].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  int errors = 0;

  task automatic expect_read(input logic [REG_ADDR_W-1:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(address, value);
    if (value !== expected) begin
      $display("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected);
      errors++;
    end
  endtask

  // Poll until busy falls, then read both results.
  task automatic finish_test(input string name, input logic [31:0] status, input logic [31:0] fail);
    logic [31:0] value;
    int polls = 0;
    do begin
      host.read(ADDR_BIST_STATUS, value);
      polls++;
    end while (value[0] === 1'b1 && polls < POLL_LIMIT);
    $display("%s: busy for %0d polls", name, polls);
    if (polls == POLL_LIMIT || polls < 2) begin
      $display("%s: busy read %0d times", name, polls);
      errors++;
    end
    expect_read(ADDR_BIST_STATUS, status, {name, ", BIST_STATUS"});
    expect_read(ADDR_BIST_FAIL, fail, {name, ", BIST_FAIL"});
  endtask

  task automatic run_test(input string name, input logic [31:0] status, input logic [31:0] fail);
    host.write(ADDR_BIST_CMD, KEY);
    finish_test(name, status, fail);
  endtask

  // exact length and the accesses of one test
  task automatic check_sequence(input string name);
    int bad_words = 0;
    $display("%s: start in cycle S = %0d, busy from S+%0d to S+%0d, %0d cycles; SRAM accesses from S+%0d to S+%0d",
             name, start_cycle, first_busy - start_cycle, last_busy - start_cycle, busy_cycles,
             first_access - start_cycle, last_access - start_cycle);
    if (starts != 1 || first_busy != start_cycle + 1 || busy_cycles != BIST_CYCLES
        || last_busy != start_cycle + BIST_CYCLES) begin
      $display("%s: %0d starts, busy for %0d cycles, expected one start and %0d cycles from S+1", name, starts,
               busy_cycles, BIST_CYCLES);
      errors++;
    end

    // The first access is formed in S+17 and made at the edge that ends S+18.
    if (first_access != start_cycle + BIST_WAIT + 2 || last_access != start_cycle + BIST_WAIT + 1 + BIST_ACCESSES) begin
      $display("%s: SRAM-facing flops active from S+%0d to S+%0d, expected S+%0d to S+%0d", name,
               first_access - start_cycle, last_access - start_cycle, BIST_WAIT + 2, BIST_WAIT + 1 + BIST_ACCESSES);
      errors++;
    end
    for (int m = 0; m < MACROS; m++) begin
      automatic int depth = (m < N_LANES) ? BANK_DEPTH : TABLE_DEPTH;
      if (reads[m] != 5 * depth || writes[m] != 5 * depth) begin
        $display("%s: %s %0d read %0d and wrote %0d words, expected %0d each", name, (m < N_LANES) ? "bank" : "table",
                 m % N_LANES, reads[m], writes[m], 5 * depth);
        errors++;
      end
      for (int address = 0; address < depth; address++) begin
        if (word_of(m, address) !== BACKGROUND) bad_words++;
      end
    end
    if (misused != 0 || idle_enabled != 0 || bad_words != 0) begin
      $display("%s: %0d edges with enables misused, %0d enabled without an access, %0d words not at B after the test",
               name, misused, idle_enabled, bad_words);
      errors++;
    end
  endtask

  // an upset placed when the March reaches a step and address
  task automatic upset_at(input int step, input int at_address, input bit in_table, input int lane,
                          input int address, input logic [63:0] mask);
    wait (dut.u_mbist.active === 1'b1 && dut.u_mbist.step == 3'(step) && dut.u_mbist.address == 9'(at_address));
    @(negedge clk);
    upset(in_table, lane, address, mask);
  endtask

  initial begin
    logic [31:0] value;
    $timeformat(-9, 3, " ns", 12);

    #(CFG_PERIOD * 4);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_BIST_STATUS, 32'd0, "after reset");
    expect_read(ADDR_BIST_FAIL, 32'd0, "after reset");

    // writes that must not start a test
    clear_counts();
    host.write(ADDR_BIST_CMD, KEY & ~32'd1);
    host.write(ADDR_BIST_CMD, KEY | 32'd2);
    host.write(ADDR_BIST_CMD, KEY ^ 32'h0000_0100);
    host.write(ADDR_BIST_CMD, KEY ^ 32'h8000_0000);
    expect_read(ADDR_BIST_CMD, 32'd0, "BIST_CMD");
    expect_read(ADDR_BIST_STATUS, 32'd0, "after wrong keys");
    if (busy_cycles != 0) begin
      $display("wrong keys: busy for %0d cycles", busy_cycles);
      errors++;
    end

    // fault-free, with a table command and a second start while the test runs
    clear_counts();
    host.write(ADDR_TBL_SEL, 32'd1);
    host.write(ADDR_TBL_ADDR, 32'd7);
    host.write(ADDR_TBL_DATA0, 32'h1234_5678);
    host.write(ADDR_TBL_DATA1, 32'h0000_0042);
    host.write(ADDR_STATUS, 32'hFF);
    host.write(ADDR_BIST_CMD, KEY);
    host.write(ADDR_TBL_CMD, 32'd1);
    host.write(ADDR_BIST_CMD, KEY);
    expect_read(ADDR_STATUS, 32'h0000_0020, "table command during the test, STATUS");
    expect_read(ADDR_BIST_STATUS, 32'h0000_0001, "during the test");
    finish_test("fault-free", STATUS_PASS, 32'd0);
    check_sequence("fault-free");

    // Table 1 at addresses 300 and 310 is upset while step 2 runs below them, so
    // the step 2 reads of both words fail, the record keeps the first, and the
    // words written after them put B back.
    clear_counts();
    fork
      run_test("table upset", 32'h0000_2002, {1'b1, 11'd0, 4'd2, 1'b0, 1'b1, 2'd1, 3'd0, 9'd300});
      begin
        upset_at(2, 200, 1'b1, 1, 300, 64'h0000_0100_0000_0000);
        upset(1'b1, 1, 310, 64'h0000_0000_0000_0400);
      end
    join
    check_sequence("table upset");

    // Bank 2 and table 0 at address 100 in step 4, which runs downwards: both
    // fail in one cycle, and the record names the bank.
    clear_counts();
    fork
      run_test("bank and table upset", 32'h0000_1402, {1'b1, 11'd0, 4'd4, 1'b0, 1'b0, 2'd2, 3'd0, 9'd100});
      begin
        upset_at(4, 150, 1'b0, 2, 100, 64'h8000_0000_0000_0000);
        upset(1'b1, 0, 100, 64'h0000_0000_0000_0001);
      end
    join
    check_sequence("bank and table upset");

    // A core reset ends a test and clears its results.
    clear_counts();
    host.write(ADDR_BIST_CMD, KEY);
    repeat (2000) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_read(ADDR_BIST_STATUS, 32'd0, "after a core reset in a test");
    expect_read(ADDR_BIST_FAIL, 32'd0, "after a core reset in a test");
    $display("core reset in a test: busy for %0d cycles", busy_cycles);

    errors += host.timeouts;
    if (errors != 0) begin
      $display("BIST SMOKE FAIL (%0d errors)", errors);
      $fatal(1, "self-test smoke check failed");
    end
    $display("BIST SMOKE PASS (3 tests of %0d cycles)", BIST_CYCLES);
    $finish;
  end

endmodule
