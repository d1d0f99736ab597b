// Register reads through the bridge with the core reset's fall reaching each flop at its own time
module reg_reset_tear_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam int CLK_PERIOD_PS = 8316;
  localparam realtime CFG_PERIOD = 50ns;
  localparam realtime RESET_WIDTH = 20ns;

  localparam logic [REG_ADDR_W-1:0] ADDR_THR_DT = 8'h04;
  localparam logic [REG_DATA_W-1:0] VALUE_BEFORE = 32'hFFFF_FFFF;
  localparam logic [REG_DATA_W-1:0] VALUE_AFTER = 32'h0000_1FFF;

  // reset falls from E0 - 10 ns to E0 + 3 ns, E0 being the edge that loads read_data
  localparam int OFFSET_FIRST_PS = -10000;
  localparam int OFFSET_LAST_PS = 3000;
  localparam int OFFSET_STEP_PS = 20;
  localparam int OFFSET_COUNT = (OFFSET_LAST_PS - OFFSET_FIRST_PS) / OFFSET_STEP_PS;
  localparam int RANDOM_READS = 400;
  localparam int SEED = 20117;
  localparam int SHOWN_ERRORS = 20;

  // clear delays from core_rst_n, in ps
  // The corners are the routed top's figures. Random delays keep the bridge's below a clk
  // period less setup and every clear above the skew plus hold, the two bounds the bridge
  // relies on.
  localparam int SLOW_BRIDGE_PS = 3740;
  localparam int SLOW_DONE_PS = 4710;
  localparam int SLOW_RDATA_FIRST_PS = 4120;
  localparam int SLOW_RDATA_LAST_PS = 5290;
  localparam int FAST_BRIDGE_PS = 1530;
  localparam int FAST_DONE_PS = 1940;
  localparam int FAST_RDATA_FIRST_PS = 1660;
  localparam int FAST_RDATA_LAST_PS = 2110;
  localparam int RANDOM_BRIDGE_MAX_PS = 7500;
  localparam int RANDOM_CLEAR_MIN_PS = 200;
  localparam int RANDOM_CLEAR_MAX_PS = 7500;

  typedef enum int {SLOW, FAST, RANDOM} delay_set_t;
  localparam string SET_NAMES [3] = '{"slow", "fast", "random"};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1ns;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // resets, as in tof3_top
  logic core_rst_n;
  logic cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (1'b0),
    .rst_n_sync(cfg_core_rst_n)
  );

  // core reset distribution
  // Transport delays, so both edges arrive late. The whole bridge, core_running included, is
  // cleared from one delayed net, because the RTL has no way to give its flops their own
  // arrival times. Only the skew between the bridge and the register file is modelled.
  int bridge_ps;
  int done_ps;
  int rdata_ps [REG_DATA_W];

  logic bridge_rst_n;
  logic done_clear_n;
  logic clear_n [REG_DATA_W];

  always @(core_rst_n) bridge_rst_n <= #(bridge_ps * 1ps) core_rst_n;
  always @(core_rst_n) done_clear_n <= #(done_ps * 1ps) core_rst_n;

  for (genvar k = 0; k < REG_DATA_W; k++) begin : g_clear
    always @(core_rst_n) clear_n[k] <= #(rdata_ps[k] * 1ps) core_rst_n;
  end

  // bridge
  logic                  core_req;
  logic                  core_we;
  logic [REG_ADDR_W-1:0] core_addr;
  logic [REG_DATA_W-1:0] core_wdata;
  logic                  core_done;
  logic [REG_DATA_W-1:0] core_rdata;

  reg_host host (.cfg_clk(cfg_clk));

  reg_bridge u_reg_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_core_rst_n),
    .reg_req   (host.reg_req),
    .reg_we    (host.reg_we),
    .reg_addr  (host.reg_addr),
    .reg_wdata (host.reg_wdata),
    .reg_ack   (host.reg_ack),
    .reg_rdata (host.reg_rdata),
    .clk       (clk),
    .rst_n     (bridge_rst_n),
    .core_req  (core_req),
    .core_we   (core_we),
    .core_addr (core_addr),
    .core_wdata(core_wdata),
    .core_done (core_done),
    .core_rdata(core_rdata)
  );

  // register file model, one flop and one clear per bit
  logic [REG_DATA_W-1:0] word_due = VALUE_BEFORE;

  always @(negedge core_rst_n) word_due = VALUE_AFTER;

  always @(posedge clk or negedge done_clear_n) begin
    if (!done_clear_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= core_req;
    end
  end

  for (genvar k = 0; k < REG_DATA_W; k++) begin : g_rdata
    always @(posedge clk or negedge clear_n[k]) begin
      if (!clear_n[k]) begin
        core_rdata[k] <= 1'b0;
      end else if (core_req) begin
        core_rdata[k] <= word_due[k];
      end
    end
  end

  // the first edge of a read at which the model takes core_req
  realtime request_edge = -1.0;

  always @(posedge clk) begin
    if (core_req === 1'b1 && request_edge < 0.0) request_edge = $realtime;
  end

  // torn loads of read_data
  // Taken at the bridge's load rather than at a change of read_data, which holds its word from
  // one read to the next and so would miss a second load of the same torn word.
  bit torn = 1'b0;

  always @(posedge clk) begin
    if (core_done === 1'b1 && u_reg_bridge.answered === 1'b0 && core_rdata !== VALUE_BEFORE
        && core_rdata !== VALUE_AFTER) begin
      torn = 1'b1;
    end
  end

  int errors = 0;

  function automatic void fail(input string message);
    if (errors < SHOWN_ERRORS) $display("%t: %s", $realtime, message);
    errors++;
  endfunction

  // delay sets
  function automatic void set_corner(input delay_set_t set);
    automatic int first = set == SLOW ? SLOW_RDATA_FIRST_PS : FAST_RDATA_FIRST_PS;
    automatic int last = set == SLOW ? SLOW_RDATA_LAST_PS : FAST_RDATA_LAST_PS;
    bridge_ps = set == SLOW ? SLOW_BRIDGE_PS : FAST_BRIDGE_PS;
    done_ps = set == SLOW ? SLOW_DONE_PS : FAST_DONE_PS;
    foreach (rdata_ps[k]) rdata_ps[k] = first + ((last - first) * k + (REG_DATA_W - 1) / 2) / (REG_DATA_W - 1);
  endfunction

  function automatic void draw_delays();
    bridge_ps = $urandom_range(RANDOM_BRIDGE_MAX_PS, 0);
    done_ps = $urandom_range(RANDOM_CLEAR_MAX_PS, RANDOM_CLEAR_MIN_PS);
    foreach (rdata_ps[k]) rdata_ps[k] = $urandom_range(RANDOM_CLEAR_MAX_PS, RANDOM_CLEAR_MIN_PS);
  endfunction

  function automatic string delays_text();
    automatic int low = rdata_ps[0];
    automatic int high = rdata_ps[0];
    foreach (rdata_ps[k]) begin
      if (rdata_ps[k] < low) low = rdata_ps[k];
      if (rdata_ps[k] > high) high = rdata_ps[k];
    end
    return $sformatf("bridge %.3f ns, core_done %.3f ns, core_rdata %.3f to %.3f ns", bridge_ps / 1000.0,
                     done_ps / 1000.0, low / 1000.0, high / 1000.0);
  endfunction

  // one read with the core reset falling OFFSET from E0
  // E0 is two edges after the one that raises core_req: the model takes the request at the
  // next edge, and the bridge samples core_done at the one after. It is fixed before the fall,
  // since a fall before the model's edge can take the request away.
  int reads [3] = '{0, 0, 0};
  int torn_reads [3] = '{0, 0, 0};
  int before_values = 0;
  int after_values = 0;
  int other_values = 0;
  bit read_done;

  task automatic read_across_reset(input delay_set_t set, input int offset_ps);
    automatic logic [REG_DATA_W-1:0] data;
    automatic logic [REG_DATA_W-1:0] cleared = '0;
    automatic realtime edge0 = -1.0;
    automatic realtime fall = -1.0;
    automatic int timeouts = host.timeouts;
    automatic string when;

    word_due = VALUE_BEFORE;
    request_edge = -1.0;
    torn = 1'b0;
    read_done = 1'b0;
    fork
      begin
        host.read(ADDR_THR_DT, data);
        read_done = 1'b1;
      end
      begin
        @(posedge core_req or posedge read_done);
        if (!read_done) begin
          edge0 = $realtime + 2 * CLK_PERIOD;
          #((2 * CLK_PERIOD_PS + offset_ps) * 1ps);
          fall = $realtime;
          rst_n = 1'b0;
          #(RESET_WIDTH);
          rst_n = 1'b1;
        end
      end
    join
    repeat (4) @(posedge cfg_clk);

    reads[set]++;
    torn_reads[set] += torn;
    foreach (cleared[k]) cleared[k] = rdata_ps[k] < -offset_ps;
    when = $sformatf("%s read, reset %.3f ns from E0 %s, %s, cleared before E0 0x%08h", SET_NAMES[set],
                     offset_ps / 1000.0, edge0 < 0.0 ? "(not reached)" : $sformatf("at %t", edge0), delays_text(),
                     cleared);

    if (fall < 0.0) fail($sformatf("%s: no core_req seen", when));
    if (request_edge >= 0.0 && request_edge < fall && int'((edge0 - request_edge - CLK_PERIOD) * 1000) != 0) begin
      fail($sformatf("%s: core_req taken at %t, not one period before E0", when, request_edge));
    end
    if (host.timeouts != timeouts) fail($sformatf("%s: no acknowledge", when));

    if (data === VALUE_BEFORE) before_values++;
    else if (data === VALUE_AFTER) after_values++;
    else other_values++;

    // A core_done cleared before E0 loads nothing there, so only the repeated access answers.
    if (done_ps < -offset_ps ? data !== VALUE_AFTER : data !== VALUE_AFTER && data !== VALUE_BEFORE) begin
      fail($sformatf("%s: returned 0x%08h, 0x%08h %sdue", when, data, VALUE_AFTER,
                     done_ps < -offset_ps ? "" : $sformatf("or 0x%08h ", VALUE_BEFORE)));
    end
  endtask

  initial begin
    automatic int seed = SEED;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    // reset
    set_corner(SLOW);
    #(CFG_PERIOD * 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // corners, then random delays
    for (int step = 0; step < OFFSET_COUNT; step++) begin
      set_corner(SLOW);
      read_across_reset(SLOW, OFFSET_FIRST_PS + step * OFFSET_STEP_PS);
    end
    for (int step = 0; step < OFFSET_COUNT; step++) begin
      set_corner(FAST);
      read_across_reset(FAST, OFFSET_FIRST_PS + step * OFFSET_STEP_PS);
    end
    for (int step = 0; step < RANDOM_READS; step++) begin
      draw_delays();
      read_across_reset(RANDOM, $urandom_range(OFFSET_LAST_PS - OFFSET_FIRST_PS, 0) + OFFSET_FIRST_PS);
    end

    // summary
    if (torn_reads[SLOW] == 0) fail("no torn load at the slow corner, so the sweep missed the window");

    $display("reads: %0d, %0d at each corner and %0d with random delays (seed %0d), %s %.3f to %.3f ns from E0",
             reads.sum(), reads[SLOW], reads[RANDOM], seed, "the core reset falling", OFFSET_FIRST_PS / 1000.0,
             OFFSET_LAST_PS / 1000.0);
    $display("torn loads: %0d slow, %0d fast, %0d random reads loading read_data with neither word",
             torn_reads[SLOW], torn_reads[FAST], torn_reads[RANDOM]);
    $display("returned: %0d values before the reset (0x%08h), %0d after it (0x%08h), %0d other words",
             before_values, VALUE_BEFORE, after_values, VALUE_AFTER, other_values);
    $display("errors: %0d, timeouts %0d", errors, host.timeouts);
    if (errors != 0) begin
      $error("register reads torn by a core reset");
      $display("REG RESET TEAR FAIL (%0d errors)", errors);
    end else begin
      $display("REG RESET TEAR PASS");
    end
    $finish;
  end

endmodule
