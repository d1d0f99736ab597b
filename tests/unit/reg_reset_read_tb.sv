// Register reads through the bridge of tof3_top with a core reset before or after the core's acknowledge
module reg_reset_read_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;
  localparam realtime RESET_WIDTH = 20ns;

  localparam logic [REG_ADDR_W-1:0] ADDR_THR_DT = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_OFFSET = 8'h05;
  localparam logic [REG_DATA_W-1:0] RESET_THR_DT = 32'h0000_1FFF;
  localparam logic [REG_DATA_W-1:0] RESET_OFFSET = 32'h0000_00A0;

  // reset delays 0 to 100 ns after the acknowledge, and a read without a reset after every tenth
  localparam int DELAY_STEPS = 1000;
  localparam realtime DELAY_STEP = 0.1ns;

  // reset delays 0 to 60 ns after acceptance, across the load 25 to 34 ns after it, the edge
  // that checks it and the acknowledge's rise three edges after the load
  localparam int ACCEPT_STEPS = 600;
  localparam int CONTROL_EVERY = 10;
  localparam realtime PHASE_BIN = 0.1ns;
  localparam int PHASE_BINS = 84;
  localparam int SHOWN_ERRORS = 20;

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

  int errors = 0;

  function automatic void fail(input string message);
    if (errors < SHOWN_ERRORS) $display("%t: %s", $realtime, message);
    errors++;
  endfunction

  // read data changes and the edges that copy it
  // A change in the same time step as a copy edge lands after the edge's own
  // sampling in simulation, so both orders are checked and counted as 0 ns.
  realtime data_changed = -1.0e6;
  realtime last_copy = -1.0e6;
  realtime closest = 1.0e6;
  int copies = 0;
  int late_changes = 0;
  int stale_copies = 0;

  function automatic void check_copy(input realtime gap);
    if (gap < closest) closest = gap;
    if (gap < CLK_PERIOD) begin
      late_changes++;
      fail($sformatf("read_data changed %.3f ns before the edge that copies it", gap));
    end
  endfunction

  always @(dut.u_reg_bridge.read_data) begin
    data_changed = $realtime;
    if (last_copy == $realtime) check_copy(0.0);
  end

  always @(posedge cfg_clk) begin
    if (dut.u_reg_bridge.complete === 1'b1) begin
      copies++;
      last_copy = $realtime;
      if (dut.u_reg_bridge.ack !== 1'b1) stale_copies++;
      check_copy($realtime - data_changed);
    end
  end

  // The acknowledge answers the core's access, so it rises only after core_done has risen
  // since the synchronized request last rose, and never at the same edge.
  realtime request_seen_rose = -1.0e6;
  realtime done_rose = -1.0e6;
  int acks = 0;
  int early_acks = 0;

  always @(posedge dut.u_reg_bridge.request_seen) request_seen_rose = $realtime;
  always @(posedge dut.u_reg_file.core_done) done_rose = $realtime;

  always @(posedge dut.u_reg_bridge.ack) begin
    acks++;
    if (!(done_rose > request_seen_rose && done_rose < $realtime)) begin
      early_acks++;
      fail($sformatf("ack rose with no earlier core_done since the request was seen (request %.3f ns, core_done %.3f ns)",
                     request_seen_rose, done_rose));
    end
  end

  // core accesses, and the clk phase at each acceptance
  realtime clk_rose = 0.0;
  int accesses = 0;
  bit phase_seen [PHASE_BINS];

  always @(posedge clk) begin
    if (dut.u_reg_bridge.core_req === 1'b1) accesses++;
    clk_rose = $realtime;
  end

  always @(posedge cfg_clk) begin
    if (dut.u_reg_bridge.accept === 1'b1) begin
      automatic int bin = int'(($realtime - clk_rose) / PHASE_BIN - 0.5);
      if (bin >= 0 && bin < PHASE_BINS) phase_seen[bin] = 1'b1;
    end
  end

  // one read, with a core reset DELAY after the core's acknowledge rises, or after the bridge
  // accepts the request
  // The read must return the register's value from before the reset if the bridge kept the
  // core's answer, which it does when the core reset is still high at the clk edge after the
  // answer is loaded, and its reset value otherwise. A reset in the same time step as that
  // edge allows either.
  bit read_done = 1'b0;
  int resets = 0;
  int repeats = 0;
  realtime loaded_rose = -1.0e6;

  always @(posedge dut.u_reg_bridge.loaded) loaded_rose = $realtime;

  typedef enum {NO_RESET, AFTER_ACK, AFTER_ACCEPT} reset_kind_t;
  typedef enum {EXPECT_OLD, EXPECT_RESET, EXPECT_EITHER} expect_t;

  task automatic read_across_reset(input logic [REG_ADDR_W-1:0] address, input reset_kind_t kind,
                                   input realtime delay, output logic [REG_DATA_W-1:0] data, output expect_t expected);
    int accesses_before = accesses;
    realtime accepted = $realtime;
    read_done = 1'b0;
    expected = EXPECT_OLD;
    fork
      begin
        host.read(address, data);
        read_done = 1'b1;
      end
      if (kind != NO_RESET) begin
        if (kind == AFTER_ACK) begin
          @(posedge dut.u_reg_bridge.ack or posedge read_done);
        end else begin
          @(posedge dut.u_reg_bridge.request or posedge read_done);
          accepted = $realtime;
        end
        if (read_done) begin
          fail($sformatf("read of 0x%02h ended before the core %s it", address,
                         kind == AFTER_ACK ? "acknowledged" : "accepted"));
        end else begin
          #(delay);
          if (loaded_rose < accepted) expected = EXPECT_RESET;
          else if ($realtime - loaded_rose - CLK_PERIOD < -0.5ps) expected = EXPECT_RESET;
          else if ($realtime - loaded_rose - CLK_PERIOD < 0.5ps) expected = EXPECT_EITHER;
          rst_n = 1'b0;
          #(RESET_WIDTH / 2);
          if (dut.u_reg_bridge.rst_n !== 1'b0) fail("core reset not seen by the bridge");
          #(RESET_WIDTH / 2);
          rst_n = 1'b1;
          resets++;
        end
      end
    join
    if (accesses - accesses_before > 1) repeats++;
  endtask

  function automatic logic [REG_DATA_W-1:0] new_value(input logic [REG_ADDR_W-1:0] address);
    if (address == ADDR_THR_DT) return 32'(1 + $urandom_range(RESET_THR_DT - 2));
    return 32'($urandom_range(D_MAX - 1, D_MIN));
  endfunction

  initial begin
    automatic int reads = 0;
    automatic int controls = 0;
    automatic int old_values = 0;
    automatic int reset_values = 0;
    automatic int before_check = 0;
    automatic int phases = 0;
    $timeformat(-9, 3, " ns", 12);

    // reset
    #(CFG_PERIOD * 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // reads, first with the reset after the acknowledge, then after acceptance
    for (int step = 0; step <= DELAY_STEPS + 1 + ACCEPT_STEPS; step++) begin
      automatic bit sweep_ack = step <= DELAY_STEPS;
      automatic realtime delay = (sweep_ack ? step : step - DELAY_STEPS - 1) * DELAY_STEP;
      for (int control = 0; control < ((step % CONTROL_EVERY == 0) ? 2 : 1); control++) begin
        automatic logic [REG_ADDR_W-1:0] address = (reads % 2) ? ADDR_OFFSET : ADDR_THR_DT;
        automatic logic [REG_DATA_W-1:0] reset_value = (address == ADDR_OFFSET) ? RESET_OFFSET : RESET_THR_DT;
        automatic logic [REG_DATA_W-1:0] written = new_value(address);
        automatic logic [REG_DATA_W-1:0] data;
        automatic expect_t expected;
        automatic reset_kind_t kind = control ? NO_RESET : sweep_ack ? AFTER_ACK : AFTER_ACCEPT;

        host.write(address, written);
        read_across_reset(address, kind, delay, data, expected);
        reads++;
        controls += control;
        before_check += expected == EXPECT_RESET;

        if (data === written && expected != EXPECT_RESET) begin
          old_values++;
        end else if (data === reset_value && expected != EXPECT_OLD) begin
          reset_values++;
        end else begin
          automatic string when = kind == NO_RESET ? "without a reset"
                                : $sformatf("with a reset %.1f ns after %s", delay, sweep_ack ? "ack" : "acceptance");
          fail($sformatf("read of 0x%02h %s: 0x%08h, written 0x%08h, reset value 0x%08h, %s expected", address,
                         when, data, written, reset_value,
                         expected == EXPECT_OLD ? "old value" : expected == EXPECT_RESET ? "reset value" : "either"));
        end
      end
    end

    // summary
    repeat (4) @(posedge cfg_clk);
    foreach (phase_seen[bin]) phases += phase_seen[bin];
    if (resets != DELAY_STEPS + ACCEPT_STEPS + 2) begin
      fail($sformatf("%0d core resets made, %0d planned", resets, DELAY_STEPS + ACCEPT_STEPS + 2));
    end
    if (before_check == 0 || before_check == ACCEPT_STEPS + 1) fail("the sweep after acceptance missed the check edge");
    if (copies < 2 * reads) fail($sformatf("%0d copies at complete edges for %0d reads and writes", copies, 2 * reads));
    if (repeats == 0 || stale_copies == 0) fail("no read had its access repeated or its stale acknowledge copied");
    if (phases < PHASE_BINS) fail($sformatf("clk phase at acceptance reached %0d of %0d bins", phases, PHASE_BINS));
    errors += host.timeouts;

    $display("reads: %0d, %0d with a core reset 0 to %.0f ns after ack or 0 to %.0f ns after acceptance, %0d without",
             reads, resets, DELAY_STEPS * DELAY_STEP, ACCEPT_STEPS * DELAY_STEP, controls);
    $display("resets before the check edge: %0d, reset value due", before_check);
    $display("returned: %0d old values, %0d reset values, %0d words other than the one due", old_values, reset_values,
             reads - old_values - reset_values);
    $display("repeats: %0d reads with the core access repeated after the reset, %0d copies on a cleared acknowledge",
             repeats, stale_copies);
    $display("copies: %0d at complete edges, closest read_data change %.3f ns before one, %0d within %.3f ns",
             copies, closest, late_changes, CLK_PERIOD);
    $display("phases: clk at acceptance in %0d of %0d bins of %.1f ns", phases, PHASE_BINS, PHASE_BIN);
    $display("acks: %0d in the core, %0d before the core's answer", acks, early_acks);
    $display("errors: %0d, timeouts %0d", errors, host.timeouts);
    if (errors != 0) begin
      $error("register reads across a core reset wrong");
      $display("REG RESET READ FAIL (%0d errors)", errors);
    end else begin
      $display("REG RESET READ PASS");
    end
    $finish;
  end

endmodule
