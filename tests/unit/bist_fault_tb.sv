// Self-test of tof3_top against planted SRAM faults, and the access monitor at the SRAM pins
`timescale 1ns/1ps

package bist_monitor_pkg;
  // set by the bench
  bit     armed;
  real    period_ns;
  real    first_edge_ns;

  // by SRAM, banks of lanes 0 to 2 and then tables
  longint first_access[6];
  int     accesses[6];
  int     errors[6];
  int     reported;

  function automatic longint cycle_at(realtime t);
    return longint'((t - first_edge_ns) / period_ns);
  endfunction
endpackage

// Compares every access at a macro's pins, while armed, with the March: the
// first access opens the sequence, and the access of index i must come i
// cycles later with the operation, address and word that the algorithm gives
// it, or no access where a bank's address is 256 to 511.
module bist_access_monitor #(
  parameter int ADDR_W = 8
) (
  input wire              clk,
  input wire              men,
  input wire              wen,
  input wire              ren,
  input wire [ADDR_W-1:0] addr,
  input wire [63:0]       din
);
  import tof_ref_pkg::*;

  int    sram;
  string path;

  initial begin
    int lane;
    path = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = int'(path.getc(i + 7)) - 48;
    if (lane < 0)
      $fatal(1, "no lane in the instance path %s", path);
    sram = lane + ((ADDR_W == 9) ? LANES : 0);
  end

  always @(posedge clk) begin
    longint cycle;
    longint index;
    int step;
    bit write;
    int address;
    bit inverse;
    if ((wen === 1'b1 && ren === 1'b1) || ((wen === 1'b1 || ren === 1'b1) && men !== 1'b1)) begin
      bist_monitor_pkg::errors[sram]++;
      $display("MONITOR %s: A_MEN %b A_WEN %b A_REN %b", path, men, wen, ren);
    end
    if (bist_monitor_pkg::armed && men === 1'b1 && (wen === 1'b1 || ren === 1'b1)) begin
      cycle = bist_monitor_pkg::cycle_at($realtime);
      if (bist_monitor_pkg::accesses[sram] == 0)
        bist_monitor_pkg::first_access[sram] = cycle;
      bist_monitor_pkg::accesses[sram]++;
      index = cycle - bist_monitor_pkg::first_access[sram];
      if (index >= MARCH_ACCESSES) begin
        bist_monitor_pkg::errors[sram]++;
        $display("MONITOR %s: access %0d cycles after the first", path, index);
      end else begin
        march_access(int'(index), step, write, address, inverse);
        if (address >= (1 << ADDR_W) || write != (wen === 1'b1) || addr !== ADDR_W'(address)
            || (write && din !== march_word(inverse))) begin
          bist_monitor_pkg::errors[sram]++;
          if (bist_monitor_pkg::errors[sram] <= 8)
            $display("MONITOR %s: access %0d is %s at %0d with %h, expected step %0d %s at %0d%s", path, index,
                     (wen === 1'b1) ? "write" : "read", addr, din, step, write ? "write" : "read", address,
                     write ? $sformatf(" with %h", march_word(inverse)) : "");
        end
      end
    end
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist bist_access_monitor #(.ADDR_W(8)) u_monitor (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist bist_access_monitor #(.ADDR_W(9)) u_monitor (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN)
);

module bist_fault_tb;
  import tof_ref_pkg::*;
  import sram_fault_pkg::*;

  localparam real PERIOD_NS = 8.316;
  // An access formed in cycle S+17 is made at the SRAM at the end of S+18.
  localparam int FIRST_AT_PINS = BIST_WAIT + 2;
  localparam bit [7:0] ADDR_BIST_CMD = 8'h18;
  localparam bit [7:0] ADDR_BIST_STATUS = 8'h19;
  localparam bit [7:0] ADDR_BIST_FAIL = 8'h1a;

  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          res_valid;
  logic [tof_pkg::RES_W-1:0] res_data;
  logic [4:0]    scan_out;
  longint        cycle = 0;
  longint        ack_cycle = 0;
  int            error_count = 0;
  bit            monitoring;

  tof3_top dut (
    .clk(clk), .rst_n(rst_n),
    .cl_valid(3'b0), .cl_data('0), .cl_first(1'b0),
    .vx_valid(4'b0), .vx_data('0), .vx_first(1'b0),
    .res_valid(res_valid), .res_data(res_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(5'b0), .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #7.3;
    forever #25.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_ack)
    ack_cycle = cycle;

  initial begin
    #2ms;
    $display("BIST FAULT FAIL watchdog");
    $fatal(1, "watchdog");
  end

  function void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
  endfunction

  // register port, with the cycles of the core's access bounded as in the project bench
  longint accept_cycle;

  task access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (2) @(posedge cfg_clk);
    accept_cycle = cycle;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address %h", address));
    rdata = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task read_register(bit [7:0] address, output bit [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  function longint access_low();
    return accept_cycle + PORT_TO_CORE;
  endfunction

  function longint access_high();
    return ack_cycle - CORE_TO_ACK;
  endfunction

  // expected results of the planted faults
  function void expect_results(fault_t list[$], output bit [31:0] status, output bit [31:0] first_fail);
    int best;
    int best_order;
    int index;
    int order;
    int step;
    bit write;
    int address;
    bit inverse;
    status = 32'h2;
    first_fail = 32'h0;
    best = -1;
    best_order = 0;
    foreach (list[i]) begin
      index = first_detection(list[i]);
      if (index < 0) begin
        fail($sformatf("the March never sees %s", describe(list[i])));
        continue;
      end
      order = list[i].lane + (list[i].is_table ? LANES : 0);
      status[(list[i].is_table ? 12 : 8) + list[i].lane] = 1'b1;
      march_access(index, step, write, address, inverse);
      $display("%s: first seen by access %0d, step %0d address %0d", describe(list[i]), index, step, address);
      if (best < 0 || index < best || (index == best && order < best_order)) begin
        best = index;
        best_order = order;
        first_fail = {1'b1, 11'b0, 4'(step), 1'b0, list[i].is_table, 2'(list[i].lane), 3'b0, 9'(address)};
      end
    end
    if (list.size() == 0)
      status[2] = 1'b1;
  endfunction

  // One full test. aim -1 places the first poll to end just before the
  // earliest end, +1 to begin after the latest, 0 polls from the start.
  task full_test(int aim, bit [31:0] status_expected, bit [31:0] fail_expected, output longint start_low,
                 output longint start_high, output longint length_low, output longint length_high);
    bit [31:0] seen;
    longint span;
    longint target;
    int reads;
    bist_monitor_pkg::armed = monitoring;
    write_register(ADDR_BIST_CMD, BIST_START);
    start_low = access_low();
    start_high = access_high();
    span = ack_cycle - accept_cycle;
    read_register(ADDR_BIST_STATUS, seen);
    if (seen !== BIST_RUNNING && !(seen[0] === 1'b1 && (seen & ~status_expected) == 32'h1))
      fail($sformatf("BIST_STATUS %h after the start", seen));
    read_register(ADDR_BIST_FAIL, seen);
    if (seen !== 32'h0)
      fail($sformatf("BIST_FAIL %h after the start", seen));
    if (aim != 0) begin
      target = (aim < 0) ? start_low + BIST_CYCLES + CORE_TO_ACK - span - 6 : start_high + BIST_CYCLES + 1 - PORT_TO_CORE;
      while (cycle + 15 < target)
        @(negedge cfg_clk);
    end
    length_low = 0;
    length_high = NEVER;
    reads = 0;
    // Fail flags may rise while the test runs, never done or pass.
    do begin
      read_register(ADDR_BIST_STATUS, seen);
      reads++;
      if (seen[0] === 1'b1) begin
        if ((seen & ~status_expected) !== 32'h1)
          fail($sformatf("BIST_STATUS %h while busy, expected bits of %h", seen, status_expected));
        if (access_low() - start_high > length_low)
          length_low = access_low() - start_high;
      end else if (access_high() - start_low - 1 < length_high)
        length_high = access_high() - start_low - 1;
    end while (seen[0] === 1'b1 && reads < 400);
    bist_monitor_pkg::armed = 1'b0;
    if (seen !== status_expected)
      fail($sformatf("BIST_STATUS %h at the end, expected %h", seen, status_expected));
    if (length_low > BIST_CYCLES || length_high < BIST_CYCLES)
      fail($sformatf("busy for %0d to %0d cycles by the reads, expected %0d", length_low, length_high, BIST_CYCLES));
    read_register(ADDR_BIST_FAIL, seen);
    if (seen !== fail_expected)
      fail($sformatf("BIST_FAIL %h, expected %h", seen, fail_expected));
    $display("test started in cycles %0d to %0d, busy for %0d to %0d cycles by the reads, BIST_STATUS %h, BIST_FAIL %h",
             start_low, start_high, length_low, length_high, status_expected, seen);
  endtask

  // The access monitor's verdict on the last test: every SRAM began in the
  // same cycle, FIRST_AT_PINS after the start, and made every access of its share.
  task check_monitor(longint start_low, longint start_high);
    longint first;
    first = bist_monitor_pkg::first_access[0];
    for (int s = 0; s < 2 * LANES; s++) begin
      if (bist_monitor_pkg::accesses[s] != ((s < LANES) ? MARCH_ACCESSES / 2 : MARCH_ACCESSES))
        fail($sformatf("SRAM %0d made %0d accesses", s, bist_monitor_pkg::accesses[s]));
      if (bist_monitor_pkg::first_access[s] != first)
        fail($sformatf("SRAM %0d began in cycle %0d, SRAM 0 in %0d", s, bist_monitor_pkg::first_access[s], first));
      if (bist_monitor_pkg::errors[s] != 0)
        fail($sformatf("SRAM %0d: %0d accesses out of sequence", s, bist_monitor_pkg::errors[s]));
      bist_monitor_pkg::accesses[s] = 0;
      bist_monitor_pkg::errors[s] = 0;
    end
    if (first - start_low < FIRST_AT_PINS - 1 || first - start_high > FIRST_AT_PINS + 1)
      fail($sformatf("first access in cycle %0d, start in %0d to %0d", first, start_low, start_high));
    $display("monitor: first access in cycle %0d, %0d to %0d cycles after the start", first, first - start_high,
             first - start_low);
  endtask

  initial begin
    fault_t list[$];
    bit [31:0] status_expected;
    bit [31:0] fail_expected;
    longint start_low;
    longint start_high;
    longint length_low;
    longint length_high;
    longint best_low;
    longint best_high;
    bit [31:0] seen;

    bist_monitor_pkg::armed = 1'b0;
    bist_monitor_pkg::period_ns = PERIOD_NS;
    bist_monitor_pkg::first_edge_ns = PERIOD_NS / 2.0;
    for (int s = 0; s < 2 * LANES; s++) begin
      bist_monitor_pkg::accesses[s] = 0;
      bist_monitor_pkg::errors[s] = 0;
    end
    void'(planted(list));
    // With +expect_clean the bench ignores the planted faults, which the
    // monitor and the verdict must then find.
    if ($test$plusargs("expect_clean"))
      list.delete();
    monitoring = (list.size() == 0);
    expect_results(list, status_expected, fail_expected);

    repeat (6) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge cfg_clk);
    read_register(ADDR_BIST_STATUS, seen);
    if (seen !== 32'h0)
      fail($sformatf("BIST_STATUS %h after reset", seen));

    if (list.size() == 0) begin
      // fault-free: the monitor on two tests, polled up to each end from either side
      full_test(-1, BIST_PASSED, 32'h0, start_low, start_high, best_low, best_high);
      check_monitor(start_low, start_high);
      full_test(1, BIST_PASSED, 32'h0, start_low, start_high, length_low, length_high);
      check_monitor(start_low, start_high);
      if (length_low > best_low)
        best_low = length_low;
      if (length_high < best_high)
        best_high = length_high;
      $display("busy length by the reads of both tests: %0d to %0d cycles", best_low, best_high);
    end else
      full_test(0, status_expected, fail_expected, start_low, start_high, length_low, length_high);

    if (error_count == 0)
      $display("BIST FAULT PASS");
    else begin
      $display("BIST FAULT FAIL (%0d errors)", error_count);
      $fatal(1, "%0d errors", error_count);
    end
    $finish;
  end
endmodule
