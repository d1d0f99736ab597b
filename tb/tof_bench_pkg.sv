// Test procedures of the testbench
`timescale 1ns/1ps

package tof_bench_pkg;
  import tof_ref_pkg::*;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h01;
  localparam bit [7:0] ADDR_WEIGHTS = 8'h02;
  localparam bit [7:0] ADDR_THR_CHI2 = 8'h03;
  localparam bit [7:0] ADDR_THR_DT = 8'h04;
  localparam bit [7:0] ADDR_OFFSET = 8'h05;
  localparam bit [7:0] ADDR_STATUS = 8'h06;
  localparam bit [7:0] ADDR_ERR_CORR = 8'h07;
  localparam bit [7:0] ADDR_ERR_UNCORR = 8'h08;
  localparam bit [7:0] ADDR_TBL_SEL = 8'h10;
  localparam bit [7:0] ADDR_TBL_ADDR = 8'h11;
  localparam bit [7:0] ADDR_TBL_DATA0 = 8'h12;
  localparam bit [7:0] ADDR_TBL_DATA1 = 8'h13;
  localparam bit [7:0] ADDR_TBL_CMD = 8'h14;
  localparam bit [7:0] ADDR_TBL_RDATA0 = 8'h15;
  localparam bit [7:0] ADDR_TBL_RDATA1 = 8'h16;
  localparam bit [31:0] ID_VALUE = {24'h544F46, 4'd2, 4'(LANES)};

  localparam bit [7:0] ADDR_BIST_CMD = 8'h18;
  localparam bit [7:0] ADDR_BIST_STATUS = 8'h19;
  localparam bit [7:0] ADDR_BIST_FAIL = 8'h1a;

  localparam int STIM_MAX = 16384;
  localparam int EXPECT_MAX = 8192;
  localparam int TABLE_MAX = 1536;
  localparam int COUNT_MAX = 65535;

  // A write acknowledged within two cfg_clk cycles after the core leaves reset
  // may have been performed before the reset or after it.
  localparam int RESET_EITHER = 2 + 13;

  // Bank word upsets. A harness that reaches the bank SRAM model applies each
  // request and counts it in upsets_done, and the run fails if one is missing.
  int        upset_serial = 0;
  int        upset_lane = 0;
  bit [7:0]  upset_address = '0;
  bit [63:0] upset_mask = '0;
  int        upsets_done = 0;

  class tof_bench;
    virtual tof_pins pins;
    string test_name;
    real period_ns;

    function new(virtual tof_pins pins_handle);
      pins = pins_handle;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 8.316;
      error_count = 0;
      init_state();
    endfunction

    // errors
    int error_count;

    function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("[%0t] cycle %0d ERROR %s", $time, pins.cycle, message);
    endfunction

    // reference model and stimulus state
    tof_ref model;
    prng random;

    bit [335:0]     stim_mem [0:STIM_MAX-1];
    bit [RES_W-1:0] expect_mem [0:EXPECT_MAX-1];
    bit [79:0]      table_mem [0:TABLE_MAX-1];
    int  stim_length;
    int  stim_index;
    bit  stim_active;
    bit  stim_request;
    int  expect_count;
    int  results_seen;
    int  expect_matched;
    bit  results_after_start;

    // generated traffic
    bit     gen_on;
    longint cl_next;
    longint vx_next;
    longint cl_skip;
    longint cl_extra;
    longint vx_skip;
    longint vx_extra;
    int     cl_percent;
    int     vx_percent;
    int     cells[$];
    int     wide_percent;
    int     gen_offset;
    int     glitch_percent;
    longint cl_glitch;
    longint vx_glitch;

    // core reset control, applied by the cycle process
    int     core_reset_request;
    int     core_reset_left;
    int     holdoff;
    int     core_resets;
    longint core_reset_release;

    // results
    logic [RES_W-1:0] last_res_data;
    bit     checking;
    bit     hold_check;
    int     latencies[$];
    longint result_cycles[$];
    bit     print_latency;
    bit     show_results;

    // results while the release probe runs
    bit     probe_window;
    int     probe_results;
    int     probe_not_written;

    function void init_state();
      model = new();
      random = new(64'h5eed_0f_70f_2024);
      stim_length = 0;
      stim_index = 0;
      stim_active = 1'b0;
      stim_request = 1'b0;
      expect_count = 0;
      results_seen = 0;
      expect_matched = 0;
      results_after_start = 1'b0;
      gen_on = 1'b0;
      cl_next = -1;
      vx_next = -1;
      cl_skip = -1;
      cl_extra = -1;
      vx_skip = -1;
      vx_extra = -1;
      cl_percent = 85;
      vx_percent = 85;
      wide_percent = 5;
      gen_offset = 0;
      glitch_percent = 0;
      cl_glitch = -10;
      vx_glitch = -10;
      core_reset_request = 0;
      core_reset_left = 0;
      holdoff = 0;
      core_resets = 0;
      core_reset_release = 0;
      checking = 1'b0;
      hold_check = 1'b0;
      print_latency = 1'b0;
      show_results = $test$plusargs("show_results");
      probe_window = 1'b0;
      probe_results = 0;
      probe_not_written = 0;
      last_res_data = '0;
      prev_ack = 1'b0;
      port_checking = 1'b0;
      access_now = 1'b0;
      prev_cfg_rst_n = 1'b0;
      core_up_cycles = 0;
      port_up_cycles = 0;
      port_random = new(64'h0ac0_e97e_d5ca_3b1e);
      staged_resets = 0;
      forget_staging();
      bist_active = 1'b0;
      bist_open = -1;
      bist_tests = 0;
      reset_outcome = 0;
      start_phases = '0;
      reset_phases = '0;
      scrub_pending = 1'b0;
    endfunction

    // stimulus words
    function bit [63:0] cluster_word();
      bit [63:0] w;
      int energy;
      int time_value;
      int z;
      w = {random.next(), random.next()};
      case (random.range(0, 3))
        0: energy = 1000;
        1: energy = random.range(0, 15) * 16;
        2: energy = random.range(0, 65535);
        default: energy = random.range(900, 1100);
      endcase
      if (random.chance(wide_percent)) begin
        time_value = random.chance(50) ? -8192 : 8191;
        z = random.chance(50) ? -8192 : 8191;
      end else begin
        time_value = random.range(-500, 500);
        z = random.range(-400, 400);
      end
      w[15:0] = 16'(energy);
      w[24:16] = 9'(cells[random.range(0, cells.size() - 1)]);
      w[38:25] = 14'(time_value);
      w[52:39] = 14'(z);
      return w;
    endfunction

    function bit [31:0] vertex_word(bit [31:0] earlier);
      bit [31:0] w;
      w = random.next();
      if (random.chance(10))
        w[27:0] = earlier[27:0];
      else if (random.chance(wide_percent)) begin
        w[13:0] = random.chance(50) ? 14'h2000 : 14'h1fff;
        w[27:14] = random.chance(50) ? 14'h2000 : 14'h1fff;
      end else begin
        w[13:0] = 14'(random.range(-300, 300));
        w[27:14] = 14'(random.range(-300, 300));
      end
      return w;
    endfunction

    function bit [56:0] cell_geometry(int cell_index);
      bit [56:0] d;
      d = '0;
      if (cell_index == 511) begin
        d[23:0] = 24'hffffff;
        d[37:24] = 14'h2000;
        d[51:38] = 14'h1fff;
      end else begin
        d[23:0] = 24'(random.range(0, 131071));
        d[37:24] = 14'(random.range(-300, 300));
        d[51:38] = 14'(random.range(-200, 200));
      end
      return d;
    endfunction

    // One cycle of generated traffic
    function void generate_cycle(output bit [335:0] line);
      bit cf;
      bit vf;
      bit [31:0] earlier;
      line = '0;
      cf = (pins.cycle == cl_next) || (pins.cycle == cl_extra);
      if (pins.cycle == cl_next)
        cl_next += 3;
      if (pins.cycle == cl_skip)
        cf = 1'b0;
      vf = (pins.cycle == vx_next) || (pins.cycle == vx_extra);
      if (pins.cycle == vx_next)
        vx_next += 3;
      if (pins.cycle == vx_skip)
        vf = 1'b0;

      // Single missing or extra firsts. Two extra firsts three cycles apart
      // would re-align the stream, so the glitches of a stream are kept at
      // least four cycles apart.
      if (glitch_percent > 0) begin
        if (pins.cycle - cl_glitch > 3 && random.chance(glitch_percent)) begin
          cf = !cf;
          cl_glitch = pins.cycle;
        end
        if (pins.cycle - vx_glitch > 3 && random.chance(glitch_percent)) begin
          vf = !vf;
          vx_glitch = pins.cycle;
        end
      end
      line[195] = cf;
      line[328] = vf;
      for (int w = 0; w < 3; w++) begin
        line[192 + w] = random.chance(cl_percent);
        line[64 * w +: 64] = cluster_word();
      end
      earlier = random.next();
      for (int w = 0; w < 4; w++) begin
        line[324 + w] = random.chance(vx_percent);
        line[196 + 32 * w +: 32] = vertex_word(earlier);
        earlier = line[196 + 32 * w +: 32];
      end
    endfunction

    function void start_traffic(int offset);
      gen_offset = offset;
      cl_next = pins.cycle + 2;
      vx_next = pins.cycle + 2 + offset;
      gen_on = 1'b1;
    endfunction

    // results at the east pins
    function void check_results();
      vertex_crossing r;
      bit [RES_W-1:0] expected;
      int latency;

      if (pins.res_valid !== 1'b1 && pins.res_valid !== 1'b0) begin
        fail("res_valid unknown");
        return;
      end
      if (pins.rst_n !== 1'b1) begin
        if (pins.res_valid === 1'b1)
          fail("res_valid high during core reset");
        hold_check = 1'b0;
        return;
      end

      while (model.pending.size() > 0 && model.pending[0].due < pins.cycle - 3) begin
        r = model.pending.pop_front();
        fail($sformatf("no result for the vertex crossing framed in cycle %0d", r.start));
      end

      if (pins.res_valid === 1'b1) begin
        if (model.pending.size() == 0 || model.pending[0].due > pins.cycle + 3) begin
          fail($sformatf("res_valid with no vertex crossing due: %s", result_text(pins.res_data)));
        end else begin
          r = model.pending.pop_front();
          latency = int'(pins.cycle - r.start);
          if (latency != LATENCY)
            fail($sformatf("latency %0d for the vertex crossing framed in cycle %0d", latency, r.start));
          if (r.in_stimulus) begin
            latencies.push_back(latency);
            result_cycles.push_back(pins.cycle);
            if (print_latency)
              $display("LATENCY crossing %0d cycles %0d", latencies.size() - 1, latency);
          end
          if (show_results)
            $display("RESULT %0d %s", r.start, result_text(pins.res_data));
          r.arrival = pins.cycle;
          if ($isunknown(pins.res_data))
            fail($sformatf("res_data unknown: %h", pins.res_data));
          else if (!model.check(r, pins.res_data, expected))
            fail($sformatf("result of the vertex crossing framed in cycle %0d (cluster crossing %0d)\n    seen     %s\n    expected %s",
                           r.start, r.cluster_crossing, result_text(pins.res_data), result_text(expected)));
          if (probe_window) begin
            probe_results++;
            if (pins.res_data[NOT_WRITTEN_BIT] === 1'b1 && !r.forced && !r.no_read) begin
              probe_not_written++;
              fail($sformatf("result of the vertex crossing framed in cycle %0d sent as not written during the release probe: %s",
                             r.start, result_text(pins.res_data)));
            end
          end
          if (results_after_start) begin
            if (results_seen < expect_count) begin
              if (pins.res_data !== expect_mem[results_seen])
                fail($sformatf("result %0d differs from the expected file\n    seen     %s\n    file     %s",
                               results_seen, result_text(pins.res_data), result_text(expect_mem[results_seen])));
              else
                expect_matched++;
            end
            results_seen++;
          end
        end
      end else if (hold_check && pins.res_data !== last_res_data)
        fail("res_data changed between results");
      last_res_data = pins.res_data;
      hold_check = 1'b1;
    endfunction

    // Called at every falling edge of clk: outputs are sampled, then this
    // cycle's inputs are driven and given to the model.
    function void cycle_step();
      bit [335:0] line;
      bit in_stimulus;
      bit cl_disagree;

      if (checking)
        check_results();

      model.selftest_step(pins.cycle);
      if (core_reset_request > 0) begin
        pins.rst_n = 1'b0;
        bist_active = 1'b0;
        model.core_reset(pins.cycle);
        core_reset_cycle = pins.cycle;
        core_reset_left = core_reset_request;
        core_reset_request = 0;
        core_resets++;
      end else if (core_reset_left > 0) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          pins.rst_n = 1'b1;
          core_reset_release = pins.cycle;
          holdoff = 8;
        end
      end else if (holdoff > 0)
        holdoff--;

      line = '0;
      in_stimulus = 1'b0;
      if (stim_request && !stim_active && pins.rst_n === 1'b1) begin
        stim_active = 1'b1;
        stim_request = 1'b0;
        stim_index = 0;
        results_after_start = 1'b1;
      end
      if (stim_active) begin
        line = stim_mem[stim_index];
        in_stimulus = 1'b1;
        stim_index++;
        if (stim_index >= stim_length)
          stim_active = 1'b0;
      end else if (gen_on && pins.rst_n === 1'b1) begin
        if (holdoff > 0) begin
          cl_next = pins.cycle + 1;
          vx_next = pins.cycle + 1 + gen_offset;
        end else begin
          generate_cycle(line);
          in_stimulus = 1'b1;
        end
      end

      pins.vx_first = line[328];
      pins.vx_valid = line[327:324];
      pins.vx_data = line[323:196];
      pins.cl_first = line[195];
      pins.cl_valid = line[194:192];
      pins.cl_data = line[191:0];

      if (pins.rst_n === 1'b1) begin
        cl_disagree = model.cluster_step(pins.cycle, line[195], line[194:192], line[191:0]);
        model.vertex_step(pins.cycle, line[328], line[327:324], line[323:196], cl_disagree, in_stimulus);
      end
    endfunction

    // register port
    bit     prev_ack;
    bit     port_checking;
    bit     access_now;
    bit     prev_cfg_rst_n;
    int     core_up_cycles;
    int     port_up_cycles;
    prng    port_random;

    // Called at every falling edge of cfg_clk
    function void port_step();
      if (port_checking) begin
        if (pins.reg_ack !== 1'b0 && pins.reg_ack !== 1'b1)
          fail("reg_ack unknown");
        else if (pins.reg_ack === 1'b0 && pins.reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %h while reg_ack is low", pins.reg_rdata));
        if (pins.reg_ack === 1'b1 && !prev_ack && pins.reg_req !== 1'b1)
          fail("reg_ack rose without a request");
        if (pins.reg_ack === 1'b0 && prev_ack && pins.reg_req === 1'b1 && prev_cfg_rst_n)
          fail("reg_ack fell while reg_req was high");
        if (!prev_cfg_rst_n && pins.reg_ack !== 1'b0)
          fail("reg_ack high during configuration reset");
      end
      prev_ack = (pins.reg_ack === 1'b1);
      prev_cfg_rst_n = (pins.cfg_rst_n === 1'b1);
      core_up_cycles = (pins.rst_n === 1'b1) ? core_up_cycles + 1 : 0;
      port_up_cycles = (pins.cfg_rst_n === 1'b1) ? port_up_cycles + 1 : 0;
    endfunction

    task wait_ack(bit level, output bit ok);
      int count;
      count = 0;
      ok = 1'b1;
      while (pins.reg_ack !== level) begin
        @(negedge pins.cfg_clk);
        count++;
        if (count > 400) begin
          fail($sformatf("no reg_ack %0d for address %h", level, pins.reg_addr));
          ok = 1'b0;
          return;
        end
      end
    endtask

    // Cycles of the latest access: reg_req rose, the port accepted it. Where a
    // core reset came during the access, reset_outcome tells when reg_ack rose:
    // 1 before the reset ended, 2 within two cfg_clk cycles of its end, 3 later.
    longint request_cycle;
    longint accept_cycle;
    int     reset_outcome;

    // One four-phase access. A register that sets the trigger up opens an epoch
    // in the model when the request rises and closes it when reg_ack rises.
    task reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] rdata);
      settings_t s;
      bit changes;
      int epoch;
      int resets_before;
      bit known_accept;
      bit ok;

      changes = 1'b0;
      epoch = 0;
      if (write)
        apply_write(model.latest(), address, data, s, changes);
      known_accept = !access_now;
      if (access_now)
        access_now = 1'b0;
      else
        @(negedge pins.cfg_clk);
      known_accept = known_accept && core_up_cycles > 4 && port_up_cycles > 4;
      pins.reg_we = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1'b1;
      resets_before = core_resets;
      request_cycle = pins.cycle;
      accept_cycle = pins.cycle;
      if (changes)
        epoch = model.push_epoch(s, pins.cycle);

      // A request raised to an idle port is accepted at the second rising
      // cfg_clk edge at which reg_req is high, even when the core reset starts
      // after the raise. The access then uses the port's own copies, so we
      // change the fields right after that edge.
      if (known_accept) begin
        repeat (2) @(posedge pins.cfg_clk);
        accept_cycle = pins.cycle;
        @(negedge pins.cfg_clk);
        pins.reg_we = !write;
        pins.reg_addr = 8'(port_random.next());
        pins.reg_wdata = ~data;
      end
      wait_ack(1'b1, ok);
      rdata = pins.reg_rdata;
      if (write && ok && rdata !== 32'h0)
        fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", rdata, address));
      if (changes)
        model.ack_epoch(epoch, pins.ack_cycle);
      reset_outcome = 0;
      if (core_resets != resets_before) begin
        if (pins.rst_n !== 1'b1 || core_reset_left > 0 || pins.ack_cycle <= core_reset_release)
          reset_outcome = 1;
        else
          reset_outcome = (pins.ack_cycle <= core_reset_release + RESET_EITHER) ? 2 : 3;
      end
      // a request held across a core reset is performed after it
      if (write && core_resets != resets_before) begin
        apply_write(model.latest(), address, data, s, changes);
        if (changes) begin
          epoch = model.push_epoch(s, core_reset_release);
          model.ack_epoch(epoch, pins.ack_cycle);
        end
      end
      if (write)
        after_write(address, data);
      @(negedge pins.cfg_clk);
      pins.reg_req = 1'b0;
      wait_ack(1'b0, ok);
    endtask

    // settings that a write changes, as the model sees them
    function void apply_write(settings_t base, bit [7:0] address, bit [31:0] data,
                              output settings_t s, output bit changes);
      s = base;
      changes = 1'b1;
      case (address)
        ADDR_CTRL: begin
          s.run = data[0];
          s.scrub = data[1];
          s.veto = VETO_PRESENT && data[2];
        end
        ADDR_WEIGHTS: begin
          s.wt = data[7:0];
          s.wz = data[15:8];
          s.shift = data[20:16];
        end
        ADDR_THR_CHI2: s.thr_chi2 = data[15:0];
        ADDR_THR_DT: s.thr_dt = data[13:0];
        ADDR_OFFSET: begin
          if (data[7:0] >= 5 && data[7:0] <= 160 && data[7:0] != base.d)
            s.d = data[7:0];
          else
            changes = 1'b0;
        end
        default: changes = 1'b0;
      endcase
    endfunction

    // staged table registers (TBL_SEL to TBL_DATA1), cleared by a core reset
    bit        staged[4];
    bit [31:0] shadow[4];
    int        staged_resets;

    function void forget_staging();
      for (int i = 0; i < 4; i++) begin
        staged[i] = 1'b0;
        shadow[i] = '0;
      end
    endfunction

    function void after_write(bit [7:0] address, bit [31:0] data);
      if (staged_resets != core_resets) begin
        forget_staging();
        staged_resets = core_resets;
      end
      case (address)
        ADDR_OFFSET:
          if (data[7:0] < 5 || data[7:0] > 160)
            model.sticky[4] = 1'b1;
        ADDR_STATUS: model.sticky = model.sticky & ~data[7:0];
        ADDR_ERR_CORR: model.corrected_count = 0;
        ADDR_ERR_UNCORR: model.uncorrectable_count = 0;
        ADDR_TBL_SEL: begin
          staged[0] = 1'b1;
          shadow[0] = {30'b0, data[1:0]};
        end
        ADDR_TBL_ADDR: begin
          staged[1] = 1'b1;
          shadow[1] = {23'b0, data[8:0]};
        end
        ADDR_TBL_DATA0: begin
          staged[2] = 1'b1;
          shadow[2] = data;
        end
        ADDR_TBL_DATA1: begin
          staged[3] = 1'b1;
          shadow[3] = data;
        end
        ADDR_BIST_CMD:
          if (data == BIST_START)
            bist_performed();
        ADDR_TBL_CMD: begin
          if (data[2:0] != 3'b000 && bist_covers_access())
            model.sticky[5] = 1'b1;
          else if ($countones(data[2:0]) > 1)
            model.sticky[5] = 1'b1;
          else if (data[0] || data[1]) begin
            if (!(staged[0] && staged[1] && staged[2] && staged[3]) || shadow[0] >= LANES)
              model.sticky[5] = 1'b1;
            else if (data[0])
              model.table_write(int'(shadow[0]), int'(shadow[1]),
                                secded_encode({shadow[3][24:0], shadow[2]}));
            else
              model.table_write(int'(shadow[0]), int'(shadow[1]), {shadow[3], shadow[2]});
          end else if (data[2] && (!(staged[0] && staged[1]) || shadow[0] >= LANES))
            model.sticky[5] = 1'b1;
        end
        default: ;
      endcase
    endfunction

    task reg_write(bit [7:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_access(1'b1, address, data, ignored);
    endtask

    task reg_read(bit [7:0] address, output bit [31:0] data);
      reg_access(1'b0, address, 32'h0, data);
    endtask

    task expect_read(bit [7:0] address, bit [31:0] expected, string what);
      bit [31:0] seen;
      reg_read(address, seen);
      if (seen !== expected)
        fail($sformatf("%s: read %h from address %h, expected %h", what, seen, address, expected));
    endtask

    // value of a configuration register as the core should hold it now
    function bit [31:0] setting_value(bit [7:0] address);
      settings_t s;
      s = model.latest();
      case (address)
        ADDR_CTRL: return {29'b0, s.veto, s.scrub, s.run};
        ADDR_WEIGHTS: return {11'b0, s.shift, s.wz, s.wt};
        ADDR_THR_CHI2: return {16'b0, s.thr_chi2};
        ADDR_THR_DT: return {18'b0, s.thr_dt};
        ADDR_OFFSET: return {24'b0, s.d};
        default: return 32'h0;
      endcase
    endfunction

    task expect_settings(string what);
      expect_read(ADDR_CTRL, setting_value(ADDR_CTRL), what);
      expect_read(ADDR_WEIGHTS, setting_value(ADDR_WEIGHTS), what);
      expect_read(ADDR_THR_CHI2, setting_value(ADDR_THR_CHI2), what);
      expect_read(ADDR_THR_DT, setting_value(ADDR_THR_DT), what);
      expect_read(ADDR_OFFSET, setting_value(ADDR_OFFSET), what);
    endtask

    // STATUS and the counters move with the traffic, so the value read must lie
    // between the model's value at the request and at the acknowledge.
    task expect_status(bit [7:0] mask, string what);
      bit [7:0] at_request;
      bit [7:0] at_ack;
      bit [31:0] seen;
      at_request = model.sticky;
      reg_read(ADDR_STATUS, seen);
      at_ack = model.sticky;
      if (seen[31:8] !== 24'h0)
        fail($sformatf("%s: STATUS upper bits %h", what, seen));
      for (int b = 0; b < 8; b++)
        if (mask[b] && at_request[b] == at_ack[b] && seen[b] !== at_request[b])
          fail($sformatf("%s: STATUS %h, expected bit %0d = %0d (model %h)", what, seen, b, at_request[b], at_request));
    endtask

    function int saturated(int count);
      return (count > COUNT_MAX) ? COUNT_MAX : count;
    endfunction

    task expect_counters(int scrub_corrected, int scrub_uncorrectable, string what);
      int at_request;
      int at_ack;
      bit [31:0] seen;
      at_request = saturated(model.corrected_count + scrub_corrected);
      reg_read(ADDR_ERR_CORR, seen);
      at_ack = saturated(model.corrected_count + scrub_corrected);
      if (seen > COUNT_MAX || seen < at_request || seen > at_ack)
        fail($sformatf("%s: ERR_CORR %0d, expected %0d", what, seen, at_ack));
      at_request = saturated(model.uncorrectable_count + scrub_uncorrectable);
      reg_read(ADDR_ERR_UNCORR, seen);
      at_ack = saturated(model.uncorrectable_count + scrub_uncorrectable);
      if (seen > COUNT_MAX || seen < at_request || seen > at_ack)
        fail($sformatf("%s: ERR_UNCORR %0d, expected %0d", what, seen, at_ack));
    endtask

    // table access
    task stage(bit [7:0] address, bit [31:0] data);
      int i;
      i = int'(address - ADDR_TBL_SEL);
      if (staged_resets != core_resets) begin
        forget_staging();
        staged_resets = core_resets;
      end
      if (!staged[i] || shadow[i] != data)
        reg_write(address, data);
    endtask

    task table_write(int lane, int address, bit [56:0] d);
      stage(ADDR_TBL_SEL, lane);
      stage(ADDR_TBL_ADDR, address);
      stage(ADDR_TBL_DATA0, d[31:0]);
      stage(ADDR_TBL_DATA1, {7'b0, d[56:32]});
      reg_write(ADDR_TBL_CMD, 32'h1);
    endtask

    task table_write_raw(int lane, int address, bit [63:0] c);
      stage(ADDR_TBL_SEL, lane);
      stage(ADDR_TBL_ADDR, address);
      stage(ADDR_TBL_DATA0, c[31:0]);
      stage(ADDR_TBL_DATA1, c[63:32]);
      reg_write(ADDR_TBL_CMD, 32'h2);
    endtask

    task table_read(int lane, int address, output bit [63:0] c);
      bit [31:0] low;
      bit [31:0] high;
      stage(ADDR_TBL_SEL, lane);
      stage(ADDR_TBL_ADDR, address);
      reg_write(ADDR_TBL_CMD, 32'h4);
      reg_read(ADDR_TBL_RDATA0, low);
      reg_read(ADDR_TBL_RDATA1, high);
      c = {high, low};
    endtask

    task expect_table(int lane, int address, string what);
      bit [63:0] c;
      table_read(lane, address, c);
      if (c !== model.table_word[lane][address])
        fail($sformatf("%s: lane %0d address %0d reads %h, expected %h", what, lane, address, c,
                       model.table_word[lane][address]));
    endtask

    task load_cells(int list[$]);
      bit [56:0] d;
      foreach (list[i]) begin
        d = cell_geometry(list[i]);
        for (int l = 0; l < LANES; l++)
          table_write(l, list[i], d);
      end
    endtask

    task configure(bit [31:0] weights, bit [31:0] thr_chi2, bit [31:0] thr_dt, bit [31:0] d,
                             bit [31:0] ctrl);
      reg_write(ADDR_WEIGHTS, weights);
      reg_write(ADDR_THR_CHI2, thr_chi2);
      reg_write(ADDR_THR_DT, thr_dt);
      reg_write(ADDR_OFFSET, d);
      reg_write(ADDR_CTRL, ctrl);
    endtask

    function bit listed(int list[$], int value);
      foreach (list[i])
        if (list[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    task wait_crossings(int n);
      repeat (3 * n) @(posedge pins.clk);
    endtask

    task core_reset(int cycles);
      @(posedge pins.clk);
      core_reset_request = cycles;
      wait (core_reset_left == 0 && core_reset_request == 0 && pins.rst_n === 1'b1);
    endtask

    // start of every run
    task power_up();
      pins.rst_n = 1'b0;
      pins.cfg_rst_n = 1'b0;
      pins.reg_req = 1'b0;
      pins.reg_we = 1'b0;
      pins.reg_addr = 8'h0;
      pins.reg_wdata = 32'h0;
      pins.scan_en = 1'b0;
      pins.test_mode = 1'b0;
      pins.scan_in = 5'h0;
      pins.cl_first = 1'b0;
      pins.cl_valid = 3'h0;
      pins.cl_data = '0;
      pins.vx_first = 1'b0;
      pins.vx_valid = 4'h0;
      pins.vx_data = '0;
      repeat (6) @(negedge pins.cfg_clk);
      @(negedge pins.clk);
      pins.rst_n = 1'b1;
      @(negedge pins.cfg_clk);
      pins.cfg_rst_n = 1'b1;
      repeat (4) @(negedge pins.cfg_clk);
      checking = 1'b1;
      port_checking = 1'b1;
    endtask

    // vector runs from the reference model's files
    task run_vectors(string name);
      bit [31:0] config_words [0:7];
      string base;
      int lane;
      int address;
      int wait_cycles;

      base = {"tests/cases/", name};
      foreach (config_words[i])
        config_words[i] = '0;
      $readmemh({base, "_config.hex"}, config_words);
      stim_length = int'(config_words[6]);
      expect_count = int'(config_words[7]);
      if (config_words[5] > TABLE_MAX || stim_length > STIM_MAX || stim_length == 0 || expect_count > EXPECT_MAX) begin
        fail($sformatf("%s: sizes out of range %0d %0d %0d", name, config_words[5], stim_length, expect_count));
        return;
      end
      if (config_words[5] > 0)
        $readmemh({base, "_tables.hex"}, table_mem, 0, int'(config_words[5]) - 1);
      $readmemh({base, "_stim.hex"}, stim_mem, 0, stim_length - 1);
      if (expect_count > 0)
        $readmemh({base, "_expect.hex"}, expect_mem, 0, expect_count - 1);

      reg_write(ADDR_WEIGHTS, config_words[0]);
      reg_write(ADDR_THR_CHI2, config_words[1]);
      reg_write(ADDR_THR_DT, config_words[2]);
      reg_write(ADDR_OFFSET, config_words[3]);
      for (int i = 0; i < int'(config_words[5]); i++) begin
        lane = int'(table_mem[i][79:76]);
        address = int'(table_mem[i][75:64]);
        table_write(lane, address, table_mem[i][56:0]);
      end
      // The vector files hold no framing disagreement, so they stand with the
      // veto on. The sustained run keeps it off.
      reg_write(ADDR_CTRL, (name == "workload") ? 32'h3 : 32'h7);
      expect_settings({name, " configuration"});

      print_latency = (name == "workload");
      @(posedge pins.clk);
      stim_request = 1'b1;
      wait (stim_active);
      wait_cycles = stim_length - 160;
      if (wait_cycles > 0) begin
        repeat (wait_cycles) @(posedge pins.clk);
        expect_status(8'h3f, {name, " status"});
      end
      wait (!stim_active);
      repeat (LATENCY + 6) @(posedge pins.clk);
      if (results_seen < expect_count)
        fail($sformatf("%s: %0d results seen, the expected file holds %0d", name, results_seen, expect_count));
      $display("%s: %0d results, %0d equal to the expected file", name, results_seen, expect_matched);
    endtask

    // framing moved, a single missing and a single extra first on each stream
    task run_reframe();
      cells = '{3, 40, 77, 130, 260, 300, 450, 500};
      load_cells(cells);
      configure(32'h000a_0c20, 32'd15000, 32'h3f00, 32'd6, 32'h3);
      start_traffic(1);
      wait_crossings(12);
      expect_status(8'h3f, "clean start");

      // single missing and extra firsts
      @(posedge pins.clk);
      cl_skip = cl_next + 3;
      wait_crossings(12);
      expect_status(8'h3f, "missing cl_first");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      cl_extra = cl_next + 1;
      wait_crossings(12);
      expect_status(8'h3f, "extra cl_first at phase 1");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      cl_extra = cl_next + 2;
      wait_crossings(12);
      expect_status(8'h3f, "extra cl_first at phase 2");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      vx_skip = vx_next + 3;
      wait_crossings(12);
      expect_status(8'h3f, "missing vx_first");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      vx_extra = vx_next + 2;
      wait_crossings(12);
      expect_status(8'h3f, "extra vx_first");
      reg_write(ADDR_STATUS, 32'hff);
      expect_status(8'h3f, "after clearing");

      // framing moved on each stream
      @(posedge pins.clk);
      cl_next += 1;
      wait_crossings(12);
      expect_status(8'h3f, "cluster framing one cycle later");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      cl_next += 2;
      wait_crossings(12);
      expect_status(8'h3f, "cluster framing two cycles later");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      vx_next += 1;
      wait_crossings(12);
      expect_status(8'h3f, "vertex framing one cycle later");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      vx_next += 2;
      wait_crossings(12);
      expect_status(8'h3f, "vertex framing two cycles later");
      reg_write(ADDR_STATUS, 32'hff);
      @(posedge pins.clk);
      cl_next -= 1;
      vx_next -= 2;
      wait_crossings(20);
      expect_status(8'h3f, "both streams moved earlier");
      reg_write(ADDR_STATUS, 32'hff);
      veto_traffic();
      selftest_in_traffic();
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
      require_veto_cases(8);
    endtask

    // Delayed veto in traffic. Single disagreements on both streams mark many
    // results with status 0, low thresholds flag many lanes delayed, and
    // CTRL[2] is toggled with the other bits and unused bits set.
    task veto_traffic();
      bit [31:0] words[$];
      words = '{32'h7, 32'h3, 32'hffff_ffff, 32'hffff_fffb, 32'h8000_0007, 32'h7fff_fffb,
                32'h0000_0f07, 32'h3, 32'h7, 32'hffff_fff3};
      reg_write(ADDR_THR_CHI2, 32'd60);
      reg_write(ADDR_THR_DT, 32'h3ea0);
      glitch_percent = 20;
      wait_crossings(4);
      for (int round = 0; round < 5; round++)
        foreach (words[i]) begin
          reg_write(ADDR_CTRL, words[i]);
          wait_crossings(random.range(0, 6));
        end
      expect_settings("CTRL written in traffic");
      release_probe("reframe");

      // each value held over a longer stretch
      reg_write(ADDR_CTRL, 32'h7);
      wait_crossings(40);
      reg_write(ADDR_CTRL, 32'h3);
      wait_crossings(40);
      glitch_percent = 0;
      wait_crossings(8);
      expect_status(8'h3f, "single disagreements with CTRL[2] toggled");
    endtask

    // A run that carries the veto checks fails if it did not meet their cases.
    function void require_veto_cases(int least);
      for (int v = 0; v <= int'(VETO_PRESENT); v++) begin
        for (int l = 0; l < LANES; l++)
          if (model.framing_delayed[v][l] < least)
            fail($sformatf("%0d results with status 0 and lane %0d delayed under CTRL[2] = %0d, expected at least %0d",
                           model.framing_delayed[v][l], l, v, least));
        if (model.framing_delayed_all[v] < least)
          fail($sformatf("%0d results with status 0 and every lane delayed under CTRL[2] = %0d, expected at least %0d",
                         model.framing_delayed_all[v], v, least));
        if (model.clear_delayed[v] < least)
          fail($sformatf("%0d results with status 0 clear and a lane delayed under CTRL[2] = %0d, expected at least %0d",
                         model.clear_delayed[v], v, least));
      end
      if (VETO_PRESENT && model.veto_edges < least)
        fail($sformatf("%0d results decided by CTRL[2] right after reg_ack of its change, expected at least %0d",
                       model.veto_edges, least));
    endfunction

    // Release probe as software runs it in traffic: CTRL written back with its run
    // and scrub bits and bit 2 set, read again, then restored.
    task release_probe(string what);
      bit [31:0] original;
      bit [31:0] probed;
      bit [31:0] restored;
      bit [31:0] expected;
      longint restore_ack;
      longint window_end;
      int vetoed;

      reg_read(ADDR_CTRL, original);
      if (original !== setting_value(ADDR_CTRL) || original[0] !== 1'b1 || !gen_on)
        fail($sformatf("%s: release probe started with CTRL %h (model %h), traffic %0d",
                       what, original, setting_value(ADDR_CTRL), gen_on));

      probe_window = 1'b1;
      probe_results = 0;
      probe_not_written = 0;
      vetoed = 0;
      for (int l = 0; l < LANES; l++)
        vetoed -= model.framing_delayed[1][l];

      // probe
      reg_write(ADDR_CTRL, {29'b0, 1'b1, original[1:0]});
      reg_read(ADDR_CTRL, probed);
      expected = {29'b0, VETO_PRESENT, original[1:0]};
      if (probed[2] !== VETO_PRESENT)
        fail($sformatf("%s: release probe read CTRL[2] = %b, expected %b", what, probed[2], VETO_PRESENT));
      if (probed !== expected)
        fail($sformatf("%s: release probe read CTRL %h, expected %h", what, probed, expected));
      reg_write(ADDR_CTRL, original);
      restore_ack = pins.ack_cycle;
      reg_read(ADDR_CTRL, restored);
      if (restored !== original)
        fail($sformatf("%s: CTRL %h after the release probe, %h before it", what, restored, original));

      // A run enable lost during the probe leaves crossings unwritten, which show
      // only when they are read D crossings later.
      window_end = restore_ack + 3 * (longint'(model.latest().d) + 3) + LATENCY + 12;
      while (pins.cycle < window_end)
        @(posedge pins.clk);
      probe_window = 1'b0;
      for (int l = 0; l < LANES; l++)
        vetoed += model.framing_delayed[1][l];
      if (probe_results < 20)
        fail($sformatf("%s: only %0d results during the release probe", what, probe_results));
      $display("%s: release probe read CTRL %h, %h with bit 2 written, %h after; %0d results, %0d not written, %0d delayed bits cleared by the veto",
               what, original, probed, restored, probe_results, probe_not_written, vetoed);
    endtask

    function void report_veto_cases();
      string text;
      text = "delayed veto, results under CTRL[2] = 0 / 1:";
      for (int l = 0; l < LANES; l++)
        text = {text, $sformatf(" status 0 and lane %0d delayed %0d / %0d,", l,
                                model.framing_delayed[0][l], model.framing_delayed[1][l])};
      text = {text, $sformatf(" status 0 and all lanes delayed %0d / %0d,", model.framing_delayed_all[0],
                              model.framing_delayed_all[1])};
      text = {text, $sformatf(" status 0 clear and a lane delayed %0d / %0d;", model.clear_delayed[0],
                              model.clear_delayed[1])};
      text = {text, $sformatf(" decided right after reg_ack of a change %0d", model.veto_edges)};
      $display("%s", text);
    endfunction

    // Errors of the results matched so far, by lane. Each lane named in a mask
    // must have met its kind of error, so a run cannot pass on some lanes alone.
    function void require_lane_errors(bit [LANES-1:0] corrected, bit [LANES-1:0] uncorrectable, string what);
      string text;
      text = $sformatf("%s: errors by lane, corrected / uncorrectable:", what);
      for (int l = 0; l < LANES; l++) begin
        text = {text, $sformatf(" lane %0d %0d / %0d", l, model.lane_corrected[l], model.lane_uncorrectable[l])};
        if (corrected[l] && model.lane_corrected[l] == 0)
          fail($sformatf("%s: no corrected word in lane %0d", what, l));
        if (uncorrectable[l] && model.lane_uncorrectable[l] == 0)
          fail($sformatf("%s: no uncorrectable word in lane %0d", what, l));
      end
      $display("%s", text);
    endfunction

    // raw table writes, scrub and error counters
    task run_ecc();
      bit [56:0] d;
      bit [63:0] c;
      bit [63:0] seen;
      int scrub_corrected;
      int scrub_uncorrectable;
      int traffic_cells[$];
      int single_flip[4];
      bit [31:0] last_low;
      bit [31:0] last_high;
      longint race_start;
      int target;
      int raced[$];

      single_flip = '{13, 0, 32, 63};

      // Addresses 0 to 31 of every lane hold known words, so that the scrub
      // never meets a word that the SRAM held from power-up.
      traffic_cells = '{1, 2, 6, 11, 20, 25, 28, 31};
      cells = '{6, 11, 20, 25, 28, 31};
      configure(32'h0008_0610, 32'd12000, 32'h3f80, 32'd5, 32'h1);
      load_cells(traffic_cells);
      for (int a = 0; a < 32; a++)
        if (!listed(traffic_cells, a))
          for (int l = 0; l < LANES; l++)
            table_write(l, a, 57'h0);
      expect_table(0, 6, "encoded write");
      expect_table(LANES - 1, 31, "encoded write");

      start_traffic(0);
      wait_crossings(10);
      expect_counters(0, 0, "clean traffic");
      expect_status(8'hff, "clean traffic");

      // Single errors at address 1 of every lane (a data bit, the overall
      // parity bit, a check bit, the top bit) and at address 3 of lane 0,
      // double errors at address 2 of the first and the last lane.
      for (int l = 0; l < LANES; l++) begin
        c = model.table_word[l][1];
        table_write_raw(l, 1, c ^ (64'h1 << single_flip[l]));
      end
      c = model.table_word[0][3];
      table_write_raw(0, 3, c ^ (64'h1 << 16));
      c = model.table_word[0][2];
      table_write_raw(0, 2, c ^ (64'h1 << 5) ^ (64'h1 << 60));
      c = model.table_word[LANES - 1][2];
      table_write_raw(LANES - 1, 2, c ^ 64'h1 ^ (64'h1 << 7));
      expect_table(0, 1, "raw write, one flipped bit");
      expect_table(1, 1, "raw write, overall parity flipped");
      expect_table(LANES - 1, 1, "raw write, one flipped bit");
      expect_table(0, 2, "raw write, two flipped bits");
      expect_table(LANES - 1, 2, "raw write, two flipped bits");

      // photons on the damaged cells, scrub off
      cells = '{1, 2, 6};
      wait_crossings(25);
      cells = '{6, 11, 20, 25, 28, 31};
      wait_crossings(12);
      expect_counters(0, 0, "lookups of damaged words");
      expect_status(8'hff, "lookups of damaged words");
      if (model.corrected_count == 0 || model.uncorrectable_count == 0)
        fail("the damaged cells were not looked up");
      require_lane_errors('1, LANES'(1) | (LANES'(1) << (LANES - 1)), "lookups of damaged words");

      // counters clear on any write, STATUS on writing ones
      reg_write(ADDR_ERR_CORR, 32'h0);
      reg_write(ADDR_ERR_UNCORR, 32'h1234);
      reg_write(ADDR_STATUS, 32'hc0);
      expect_counters(0, 0, "counters cleared");
      expect_status(8'hff, "status cleared");

      // One scrub pass over the low addresses: the single errors are corrected
      // and written back, the double errors are counted and stay as they are.
      reg_write(ADDR_CTRL, 32'h3);
      reg_write(ADDR_CTRL, 32'h1);
      scrub_corrected = LANES + 1;
      scrub_uncorrectable = 2;
      model.sticky[7:6] = 2'b11;
      expect_counters(scrub_corrected, scrub_uncorrectable, "scrub of addresses 0 to 31");
      expect_status(8'hff, "scrub");
      for (int l = 0; l < LANES; l++) begin
        void'(secded_decode(model.table_word[l][1], d));
        model.table_write(l, 1, secded_encode(d));
        expect_table(l, 1, "scrub write-back");
      end
      void'(secded_decode(model.table_word[0][3], d));
      model.table_write(0, 3, secded_encode(d));
      expect_table(0, 3, "scrub write-back of a check bit");
      expect_table(0, 2, "double error left in place");
      expect_table(LANES - 1, 2, "double error left in place");

      // repaired cells give clean photons again
      cells = '{1, 6};
      wait_crossings(20);
      cells = '{6, 11, 20, 25, 28, 31};
      wait_crossings(10);
      expect_counters(scrub_corrected, scrub_uncorrectable, "lookups after the scrub");

      // table commands rejected after a core reset until restaged
      core_reset(6);
      expect_read(ADDR_CTRL, 32'h0, "CTRL after core reset");
      reg_write(ADDR_TBL_CMD, 32'h1);
      expect_status(8'hff, "commit without staging");
      reg_write(ADDR_STATUS, 32'hff);
      reg_write(ADDR_TBL_SEL, 32'h1);
      reg_write(ADDR_TBL_ADDR, 32'd20);
      reg_write(ADDR_TBL_DATA0, 32'hdead_beef);
      reg_write(ADDR_TBL_CMD, 32'h2);
      expect_status(8'hff, "raw write with DATA1 not staged");
      reg_write(ADDR_STATUS, 32'hff);
      expect_table(1, 20, "table kept after rejected commands");
      reg_write(ADDR_TBL_SEL, 32'h3);
      reg_write(ADDR_TBL_DATA1, 32'h0000_0001);
      reg_write(ADDR_TBL_CMD, 32'h1);
      expect_status(8'hff, "lane 3 rejected");
      reg_write(ADDR_STATUS, 32'hff);
      reg_read(ADDR_TBL_RDATA0, last_low);
      reg_read(ADDR_TBL_RDATA1, last_high);
      reg_write(ADDR_TBL_CMD, 32'h4);
      expect_status(8'hff, "read back of lane 3 rejected");
      reg_write(ADDR_STATUS, 32'hff);
      if (LANES < 4) begin
        expect_read(ADDR_TBL_RDATA0, last_low, "TBL_RDATA0 after a rejected read back");
        expect_read(ADDR_TBL_RDATA1, last_high, "TBL_RDATA1 after a rejected read back");
      end
      reg_write(ADDR_TBL_SEL, 32'h1);
      reg_write(ADDR_TBL_CMD, 32'h3);
      expect_status(8'hff, "two command bits rejected");
      reg_write(ADDR_STATUS, 32'hff);
      reg_write(ADDR_TBL_CMD, 32'h8);
      expect_status(8'hff, "no command bit");
      expect_table(1, 20, "table kept after commands without effect");
      reg_write(ADDR_TBL_SEL, 32'h3);
      expect_read(ADDR_TBL_DATA0, 32'hdead_beef, "TBL_DATA0");
      expect_read(ADDR_TBL_DATA1, 32'h0000_0001, "TBL_DATA1");
      expect_read(ADDR_TBL_SEL, 32'h3, "TBL_SEL");
      expect_read(ADDR_TBL_ADDR, 32'd20, "TBL_ADDR");
      expect_read(ADDR_TBL_CMD, 32'h0, "TBL_CMD");
      d = cell_geometry(20);
      table_write(1, 20, d);
      expect_status(8'hff, "restaged commit");
      expect_table(1, 20, "restaged commit");

      // Register-port writes racing the scrub's write-backs. The scrub starts
      // again at address 0 after the core reset, and every word of lane 0 up to
      // address 63 holds a single error, so the scrub takes two crossings (six
      // cycles) per address. Each port write aims at the address the scrub should
      // be writing back when the command lands, about 90 cycles after it is aimed.
      // Whether or not it meets the pending write-back, the port's word must stay.
      c = secded_encode(57'h0_1234_5678_9abc) ^ (64'h1 << 40);
      for (int a = 0; a < 64; a++)
        table_write_raw(0, a, c);
      reg_write(ADDR_CTRL, 32'h2);
      race_start = pins.ack_cycle;
      for (int i = 0; i < 8; i++) begin
        target = int'((pins.cycle - race_start + 88) / 6) + (i % 3) - 1;
        if (target > 63)
          break;
        stage(ADDR_TBL_ADDR, target);
        reg_write(ADDR_TBL_CMD, 32'h1);
        raced.push_back(target);
      end
      reg_write(ADDR_CTRL, 32'h0);
      void'(secded_decode(c, d));
      for (int a = 0; a < 64; a++) begin
        if (!listed(raced, a) && !listed(raced, a - 1) && !listed(raced, a + 1) && a % 32 != 0)
          continue;
        table_read(0, a, seen);
        if (listed(raced, a)) begin
          if (seen !== secded_encode({shadow[3][24:0], shadow[2]}))
            fail($sformatf("lane 0 address %0d lost the register-port word to the scrub: %h", a, seen));
        end else if (seen !== c && seen !== secded_encode(d))
          fail($sformatf("lane 0 address %0d holds %h after the scrub", a, seen));
        model.table_write(0, a, seen);
      end
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
      selftest_ecc();
    endtask

    // Bank words upset after their write and before their read. Single errors
    // hit a data bit, the overall parity bit, a check bit and the top bit, and
    // double errors hit valid and empty lanes alike.
    function void upset(int lane, bit [7:0] address, bit [63:0] mask);
      model.bank_flip[address][lane] ^= mask;
      upset_lane = lane;
      upset_address = address;
      upset_mask = mask;
      upset_serial++;
    endfunction

    task run_bank_upset();
      int lane_of[$];
      bit [63:0] mask_of[$];
      bit [7:0] address;
      int corrected_before;
      int uncorrectable_before;

      // The scrub stays off, because it would count the table words that the
      // SRAM held from power-up.
      cells = '{3, 40, 77, 130, 260, 300, 450, 500};
      load_cells(cells);
      configure(32'h000a_0c20, 32'd15000, 32'h3f00, 32'd24, 32'h1);
      start_traffic(1);
      wait_crossings(40);
      expect_counters(0, 0, "clean traffic");
      expect_status(8'hff, "clean traffic");

      mask_of = '{64'h1 << 13, 64'h1, 64'h1 << 32, 64'h1 << 63,
                  (64'h1 << 5) | (64'h1 << 60), (64'h1 << 5) | (64'h1 << 60),
                  64'h3, (64'h1 << 16) | (64'h1 << 40),
                  (64'h1 << 53) | (64'h1 << 54), 64'h1 << 61,
                  64'h1 << 2, (64'h1 << 1) | (64'h1 << 33)};
      foreach (mask_of[i])
        lane_of.push_back(i % LANES);
      foreach (lane_of[i]) begin
        @(negedge pins.clk);
        address = model.cc - 8'd4;
        upset(lane_of[i], address, mask_of[i]);
        // The next lane of the same crossing too, and at the end every lane of one crossing.
        if (i % 4 == 3)
          for (int k = 1; k < ((i == lane_of.size() - 1) ? LANES : 2); k++) begin
            @(negedge pins.clk);
            upset((lane_of[i] + k) % LANES, address, mask_of[i - k]);
          end
        wait_crossings(2);
      end
      wait_crossings(40);
      expect_counters(0, 0, "bank upsets");
      expect_status(8'hff, "bank upsets");
      if (upsets_done != upset_serial)
        fail($sformatf("%0d of %0d bank upsets applied", upsets_done, upset_serial));
      if (model.corrected_count == 0 || model.uncorrectable_count == 0)
        fail("no upset bank word was read");
      require_lane_errors('1, '1, "bank upsets");

      // nothing more is counted once every upset word has been read
      corrected_before = model.corrected_count;
      uncorrectable_before = model.uncorrectable_count;
      reg_write(ADDR_STATUS, 32'hc0);
      wait_crossings(30);
      expect_counters(0, 0, "after the upset words");
      expect_status(8'hff, "after the upset words");
      if (model.corrected_count != corrected_before || model.uncorrectable_count != uncorrectable_before)
        fail("errors counted after the upset words were read");
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // Both error counters driven to 0xFFFF by lookups of damaged table words,
    // first single errors in every lane, then double errors. Each counter must
    // hold at its maximum, clear on a write and count again from 0.
    task run_saturate();
      int single_cells[$];
      int double_cells[$];
      bit [63:0] c;

      single_cells = '{4, 9};
      double_cells = '{33, 71};
      cells = '{4, 9, 33, 71};
      load_cells(cells);
      configure(32'h0008_0610, 32'd12000, 32'h3f80, 32'd5, 32'h1);
      foreach (single_cells[i])
        for (int l = 0; l < LANES; l++) begin
          c = model.table_word[l][single_cells[i]];
          table_write_raw(l, single_cells[i], c ^ (64'h1 << (17 + 9 * i + l)));
        end
      foreach (double_cells[i])
        for (int l = 0; l < LANES; l++) begin
          c = model.table_word[l][double_cells[i]];
          table_write_raw(l, double_cells[i], c ^ (64'h1 << (3 + i)) ^ (64'h1 << (50 - l)));
        end

      // No vertex is valid, which makes the 65,600 crossings about a tenth faster.
      cl_percent = 100;
      vx_percent = 0;
      cells = single_cells;
      start_traffic(2);
      wait_crossings(12);
      expect_counters(0, 0, "first corrected words");
      while (model.corrected_count < COUNT_MAX - 1000)
        wait_crossings(200);
      while (model.corrected_count < COUNT_MAX - 40)
        wait_crossings(5);
      expect_counters(0, 0, "ERR_CORR near its maximum");
      while (model.corrected_count < COUNT_MAX + 40)
        wait_crossings(5);
      expect_read(ADDR_ERR_CORR, COUNT_MAX, "ERR_CORR saturated");
      wait_crossings(20);
      expect_read(ADDR_ERR_CORR, COUNT_MAX, "ERR_CORR held");
      expect_read(ADDR_ERR_UNCORR, 32'h0, "ERR_UNCORR with single errors only");
      require_lane_errors('1, '0, "single errors");
      expect_status(8'hff, "ERR_CORR saturated");
      reg_write(ADDR_STATUS, 32'h40);
      expect_status(8'hff, "STATUS[6] set again by the next corrected word");
      reg_write(ADDR_ERR_CORR, 32'hffff_ffff);
      expect_counters(0, 0, "ERR_CORR cleared at its maximum");

      cells = double_cells;
      wait_crossings(12);
      reg_write(ADDR_ERR_CORR, 32'h0);
      while (model.uncorrectable_count < COUNT_MAX - 1000)
        wait_crossings(200);
      while (model.uncorrectable_count < COUNT_MAX + 40)
        wait_crossings(5);
      expect_read(ADDR_ERR_UNCORR, COUNT_MAX, "ERR_UNCORR saturated");
      wait_crossings(20);
      expect_read(ADDR_ERR_UNCORR, COUNT_MAX, "ERR_UNCORR held");
      expect_read(ADDR_ERR_CORR, 32'h0, "ERR_CORR with double errors only");
      require_lane_errors('1, '1, "single and double errors");
      expect_status(8'hff, "ERR_UNCORR saturated");
      reg_write(ADDR_ERR_UNCORR, 32'h0);
      wait_crossings(4);
      expect_counters(0, 0, "ERR_UNCORR counting again");
      if (model.uncorrectable_count == 0)
        fail("ERR_UNCORR did not count after it was cleared");
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // every setting and D changed in mid-traffic
    task run_settings();
      bit [31:0] seen;
      bit [7:0] unmapped[$];
      bit [7:0] weight_t;
      bit [7:0] weight_z;
      int time_bit;
      int shift;
      unmapped = '{8'h09, 8'h0f, 8'h17, 8'h20, 8'h7f, 8'h80, 8'hff};
      cells = '{0, 9, 64, 129, 222, 300, 388, 511};
      load_cells(cells);
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd10, 32'h3);
      start_traffic(2);
      wait_crossings(20);

      reg_write(ADDR_WEIGHTS, 32'h000b_07c8);
      wait_crossings(8);
      reg_write(ADDR_WEIGHTS, 32'h001f_ffff);
      wait_crossings(8);
      reg_write(ADDR_WEIGHTS, 32'h0000_8001);
      wait_crossings(8);
      reg_write(ADDR_WEIGHTS, 32'h0008_80ff);
      wait_crossings(8);

      // walking and random weights over the carry-save tree
      for (int k = 0; k < 8; k++) begin
        time_bit = (k + 3) % 8;
        weight_t = 8'(1 << time_bit);
        weight_z = 8'(1 << k);
        shift = 2 + ((k > time_bit) ? k : time_bit);
        reg_write(ADDR_WEIGHTS, {11'b0, 5'(shift), weight_z, weight_t});
        wait_crossings(4);
      end
      for (int i = 0; i < 8; i++) begin
        weight_t = 8'(random.next());
        weight_z = 8'(random.next());
        shift = random.range(6, 11);
        reg_write(ADDR_WEIGHTS, {11'b0, 5'(shift), weight_z, weight_t});
        wait_crossings(4);
      end
      reg_write(ADDR_THR_CHI2, 32'd3000);
      wait_crossings(8);
      reg_write(ADDR_THR_DT, 32'h0000_2100);
      wait_crossings(8);
      reg_write(ADDR_THR_DT, 32'd40);
      wait_crossings(8);
      reg_write(ADDR_OFFSET, 32'd5);
      wait_crossings(8);
      expect_read(ADDR_OFFSET, 32'd5, "D at its lower end");
      reg_write(ADDR_OFFSET, 32'd4);
      expect_read(ADDR_OFFSET, 32'd5, "D below its range");
      expect_status(8'h3f, "D below its range");
      reg_write(ADDR_STATUS, 32'h10);
      reg_write(ADDR_OFFSET, 32'd161);
      expect_status(8'h3f, "D above its range");
      reg_write(ADDR_STATUS, 32'h10);
      reg_write(ADDR_OFFSET, 32'd0);
      reg_write(ADDR_OFFSET, 32'hffff_ff05);
      expect_read(ADDR_OFFSET, 32'd5, "D with upper bits set");
      reg_write(ADDR_STATUS, 32'h10);
      reg_write(ADDR_OFFSET, 32'd9);
      wait_crossings(12);
      reg_write(ADDR_CTRL, 32'h6);
      wait_crossings(6);
      reg_write(ADDR_CTRL, 32'h3);
      wait_crossings(20);
      release_probe("settings");
      wait_crossings(4);
      reg_write(ADDR_OFFSET, 32'd160);
      wait_crossings(8);
      expect_read(ADDR_OFFSET, 32'd160, "D at its upper end");
      while (model.cl_serial < 180)
        @(posedge pins.clk);
      wait_crossings(10);
      reg_write(ADDR_OFFSET, 32'd23);
      reg_write(ADDR_WEIGHTS, 32'h0004_1020);
      wait_crossings(30);
      expect_settings("settings at the end");
      reg_read(ADDR_STATUS, seen);

      // unused bits and unmapped addresses
      reg_write(ADDR_WEIGHTS, 32'hffff_ffff);
      reg_write(ADDR_THR_CHI2, 32'hffff_ffff);
      reg_write(ADDR_THR_DT, 32'hffff_ffff);
      expect_settings("settings written with all ones");
      reg_write(ADDR_CTRL, 32'hffff_ffff);
      expect_settings("CTRL written with all ones");
      reg_write(ADDR_CTRL, 32'hffff_fffb);
      expect_settings("CTRL written with all ones but bit 2");
      reg_write(ADDR_CTRL, 32'h0000_0004);
      expect_settings("CTRL written with bit 2 alone");
      reg_write(ADDR_CTRL, 32'hffff_fff8);
      expect_settings("CTRL written with unused bits alone");
      reg_write(ADDR_CTRL, 32'h0000_0007);
      expect_settings("CTRL written with 7");
      reg_write(ADDR_TBL_SEL, 32'hffff_ffff);
      reg_write(ADDR_TBL_ADDR, 32'hffff_ffff);
      expect_read(ADDR_TBL_SEL, 32'h3, "TBL_SEL written with all ones");
      expect_read(ADDR_TBL_ADDR, 32'h1ff, "TBL_ADDR written with all ones");
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_TBL_RDATA0, 32'hffff_ffff);
      reg_write(ADDR_TBL_RDATA1, 32'hffff_ffff);
      expect_read(ADDR_ID, ID_VALUE, "ID after a write");
      expect_read(ADDR_TBL_RDATA0, 32'h0, "TBL_RDATA0 after a write");
      expect_read(ADDR_TBL_RDATA1, 32'h0, "TBL_RDATA1 after a write");
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hffff_ffff);
        expect_read(unmapped[i], 32'h0, "unmapped address");
      end
      expect_settings("settings after writes to other addresses");
      selftest_registers();
      wait_crossings(10);
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // cfg_rst_n in each phase of the handshake
    task cfg_reset_pulse();
      @(negedge pins.cfg_clk);
      pins.cfg_rst_n = 1'b0;
      pins.reg_req = 1'b0;
      repeat (3) @(negedge pins.cfg_clk);
      if (pins.reg_ack !== 1'b0)
        fail("reg_ack high in configuration reset");
      pins.cfg_rst_n = 1'b1;
      access_now = 1'b1;
    endtask

    // A write cut short takes effect fully or not at all: read it back and tell the model.
    task settle_cut_write(int epoch, bit [7:0] address, bit [31:0] old_value, bit [31:0] written);
      bit [31:0] seen;
      reg_read(address, seen);
      if (seen == written)
        model.ack_epoch(epoch, pins.ack_cycle);
      else if (seen == old_value)
        model.cancel_epoch(epoch, pins.ack_cycle);
      else
        fail($sformatf("write cut by configuration reset left %h at %h (before %h, written %h)",
                       seen, address, old_value, written));
    endtask

    task cut_write(bit [7:0] address, bit [31:0] data, int phase);
      settings_t s;
      bit changes;
      int epoch;
      bit [31:0] old_value;
      bit ok;

      old_value = setting_value(address);
      apply_write(model.latest(), address, data, s, changes);
      @(negedge pins.cfg_clk);
      pins.reg_we = 1'b1;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      pins.reg_req = 1'b1;
      epoch = model.push_epoch(s, pins.cycle);
      case (phase)
        0: ;
        1: repeat (2) @(negedge pins.cfg_clk);
        2: wait_ack(1'b1, ok);
        default: begin
          wait_ack(1'b1, ok);
          @(negedge pins.cfg_clk);
          pins.reg_req = 1'b0;
        end
      endcase
      cfg_reset_pulse();
      if (phase >= 2) begin
        model.ack_epoch(epoch, pins.ack_cycle);
        expect_read(address, data, "write acknowledged before configuration reset");
      end else
        settle_cut_write(epoch, address, old_value, data);
    endtask

    task run_cfg_reset();
      bit [31:0] seen;
      bit [63:0] c;
      cells = '{5, 50, 99, 150, 201, 333, 444, 511};
      load_cells(cells);
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd8, 32'h3);
      start_traffic(1);
      wait_crossings(10);

      // idle, then an access in the first cycle after
      cfg_reset_pulse();
      expect_read(ADDR_ID, ID_VALUE, "first access after configuration reset");

      cut_write(ADDR_WEIGHTS, 32'h000a_0b30, 0);
      reg_write(ADDR_THR_CHI2, 32'd9000);
      expect_read(ADDR_THR_CHI2, 32'd9000, "access after a request cut at once");
      cut_write(ADDR_WEIGHTS, 32'h000c_0d40, 1);
      expect_read(ADDR_ID, ID_VALUE, "access after a request cut in flight");
      cut_write(ADDR_THR_DT, 32'h0000_3f00, 2);
      cut_write(ADDR_THR_CHI2, 32'd14000, 3);
      cut_write(ADDR_CTRL, 32'h7, 1);
      reg_write(ADDR_CTRL, 32'h7);
      expect_read(ADDR_CTRL, setting_value(ADDR_CTRL), "CTRL before a write cut at once");
      cut_write(ADDR_CTRL, 32'h3, 0);
      wait_crossings(10);

      // a table write cut in flight is done fully or not at all
      table_write(0, 98, cell_geometry(98));
      stage(ADDR_TBL_DATA0, 32'h1357_9bdf);
      @(negedge pins.cfg_clk);
      pins.reg_we = 1'b1;
      pins.reg_addr = ADDR_TBL_CMD;
      pins.reg_wdata = 32'h2;
      pins.reg_req = 1'b1;
      repeat (2) @(negedge pins.cfg_clk);
      cfg_reset_pulse();
      table_read(0, 98, c);
      if (c[31:0] == 32'h1357_9bdf)
        model.table_write(0, 98, c);
      if (c !== model.table_word[0][98])
        fail($sformatf("table write cut by configuration reset left %h", c));
      table_write(0, 98, cell_geometry(98));

      // a read cut while reg_ack is high
      @(negedge pins.cfg_clk);
      pins.reg_we = 1'b0;
      pins.reg_addr = ADDR_ID;
      pins.reg_req = 1'b1;
      wait_ack(1'b1, seen[0]);
      cfg_reset_pulse();
      reg_read(ADDR_ID, seen);
      if (seen !== ID_VALUE)
        fail($sformatf("ID read %h after a cut read", seen));
      wait_crossings(10);
      expect_settings("settings after configuration resets");
      expect_status(8'h3f, "status after configuration resets");
      selftest_cfg_reset();
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // rst_n alone in mid-traffic
    task run_core_reset();
      bit [31:0] seen;
      bit [63:0] c;
      bit ok;
      cells = '{7, 70, 140, 210, 280, 350, 420, 490};
      load_cells(cells);
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd6, 32'h7);
      expect_settings("settings before core reset");
      start_traffic(0);
      wait_crossings(15);

      // reset in mid-traffic, an access in the first cycle after it
      core_reset(5);
      expect_read(ADDR_WEIGHTS, 32'h0000_0101, "first access after core reset");
      expect_settings("reset values");
      expect_status(8'h3f, "status after core reset");
      expect_counters(0, 0, "counters after core reset");
      expect_read(ADDR_ID, ID_VALUE, "ID after core reset");
      wait_crossings(8);
      configure(32'h000a_0320, 32'd18000, 32'h3fa0, 32'd7, 32'h3);
      wait_crossings(20);

      // tables keep their contents
      expect_table(1, 140, "table after core reset");

      // requests during a core reset wait for its end
      @(posedge pins.clk);
      core_reset_request = 60;
      repeat (3) @(negedge pins.cfg_clk);
      fork
        reg_write(ADDR_THR_CHI2, 32'h1234);
        begin
          while (pins.rst_n !== 1'b1) begin
            @(negedge pins.cfg_clk);
            if (pins.reg_ack !== 1'b0 && pins.rst_n !== 1'b1)
              fail("reg_ack during core reset");
          end
        end
      join
      expect_read(ADDR_THR_CHI2, 32'h1234, "write requested during core reset");
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd6, 32'h3);
      wait_crossings(12);

      // A write whose request rose just before the core reset is performed
      // after it, and its reg_ack comes more than two cfg_clk cycles later.
      fork
        reg_write(ADDR_THR_CHI2, 32'h4321);
        begin
          wait (pins.reg_req === 1'b1);
          @(posedge pins.clk);
          core_reset_request = 12;
        end
      join
      if (pins.ack_cycle - core_reset_release <= 12)
        fail($sformatf("reg_ack %0d cycles after the core reset ended", pins.ack_cycle - core_reset_release));
      expect_read(ADDR_THR_CHI2, 32'h4321, "write across a core reset");

      // a table commit in flight across a core reset is rejected
      expect_status(8'h3f, "before commit across core reset");
      reg_write(ADDR_TBL_SEL, LANES - 1);
      reg_write(ADDR_TBL_ADDR, 32'd210);
      reg_write(ADDR_TBL_DATA0, 32'h0bad_cafe);
      reg_write(ADDR_TBL_DATA1, 32'h0000_0077);
      fork
        begin
          @(negedge pins.cfg_clk);
          pins.reg_we = 1'b1;
          pins.reg_addr = ADDR_TBL_CMD;
          pins.reg_wdata = 32'h1;
          pins.reg_req = 1'b1;
          wait_ack(1'b1, ok);
          @(negedge pins.cfg_clk);
          pins.reg_req = 1'b0;
          wait_ack(1'b0, ok);
        end
        begin
          wait (pins.reg_req === 1'b1);
          @(posedge pins.clk);
          core_reset_request = 20;
        end
      join
      if (pins.ack_cycle - core_reset_release <= 12)
        fail($sformatf("commit acknowledged %0d cycles after the core reset ended",
                       pins.ack_cycle - core_reset_release));
      forget_staging();
      staged_resets = core_resets;
      model.sticky[5] = 1'b1;
      expect_status(8'h3f, "commit across a core reset");
      expect_table(LANES - 1, 210, "table after a rejected commit");

      // traffic again after the last reset
      configure(32'h000b_0520, 32'd25000, 32'h3f90, 32'd5, 32'h3);
      wait_crossings(25);
      expect_settings("settings at the end");
      selftest_core_resets();
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // self-test of the SRAMs
    bit     bist_active;
    int     bist_open;
    int     bist_tests;
    longint bist_start_low;
    longint bist_start_high;
    longint bist_span;
    longint length_low;
    longint length_high;
    longint run_length_low = 0;
    longint run_length_high = NEVER;
    longint core_reset_cycle;
    // Flags gathered over a loop with timing controls. They are cleared with
    // the rest of the state, because release 5.046 of sign-off's simulator
    // takes a flag that the task sets to a constant before such a loop as
    // that constant after it.
    bit [2:0] start_phases;
    bit [8:0] reset_phases;
    bit     scrub_pending;

    // phase at the pins of the steady cluster framing
    function int cluster_phase(longint cycle);
      return int'(((cycle - cl_next) % 3 + 3) % 3);
    endfunction

    // cycles in which the core may have performed the latest access
    function longint access_low();
      return accept_cycle + PORT_TO_CORE;
    endfunction

    function longint access_high();
      return pins.ack_cycle - CORE_TO_ACK;
    endfunction

    // A write of the key as the core performed it
    function void bist_performed();
      longint low;
      longint high;
      low = access_low();
      high = access_high();
      // performed before a core reset, which cleared it
      if (reset_outcome == 1)
        return;
      if (reset_outcome >= 2 && low < core_reset_release + 2)
        low = core_reset_release + 2;
      if (bist_active) begin
        if (high <= bist_start_low + BIST_CYCLES)
          return;
        // in the test's last cycle, which starts nothing, or after it
        if (low <= bist_start_low + BIST_CYCLES)
          low = bist_start_low + BIST_CYCLES + 1;
        bist_open = model.selftest_start(request_cycle, pins.ack_cycle, low, high, 1'b1);
        return;
      end
      if (reset_outcome == 2) begin
        bist_open = model.selftest_start(request_cycle, pins.ack_cycle, low, high, 1'b1);
        return;
      end
      bist_take(model.selftest_start(request_cycle, pins.ack_cycle, low, high, 1'b0));
    endfunction

    function void bist_take(int index);
      bist_active = 1'b1;
      bist_start_low = model.test_start_low[index];
      bist_start_high = model.test_start_high[index];
      bist_span = pins.ack_cycle - accept_cycle;
      length_low = 0;
      length_high = NEVER;
      bist_tests++;
    endfunction

    // Whether the latest access fell inside a running test. The bench places
    // no access at a test's edges, where the answer would be open.
    function bit bist_covers_access();
      if (!bist_active)
        return 1'b0;
      if (access_low() > bist_start_high && access_high() <= bist_start_low + BIST_CYCLES)
        return 1'b1;
      fail($sformatf("access in cycles %0d to %0d at the edge of the test started in %0d to %0d",
                     access_low(), access_high(), bist_start_low, bist_start_high));
      return 1'b1;
    endfunction

    // A BIST_STATUS read against the running test: busy where the read surely
    // fell inside it, the end value where surely after, and either between.
    function void bist_judge(bit [31:0] seen, bit [31:0] at_end, string what);
      longint low;
      longint high;
      low = access_low();
      high = access_high();
      if (seen === BIST_RUNNING) begin
        if (low > bist_start_high + BIST_CYCLES)
          fail($sformatf("%s: BIST_STATUS busy in cycles %0d to %0d, after the test started in %0d to %0d",
                         what, low, high, bist_start_low, bist_start_high));
        if (low - bist_start_high > length_low)
          length_low = low - bist_start_high;
      end else begin
        if (low > bist_start_high && high <= bist_start_low + BIST_CYCLES)
          fail($sformatf("%s: BIST_STATUS %h in cycles %0d to %0d, busy expected (start in %0d to %0d)",
                         what, seen, low, high, bist_start_low, bist_start_high));
        else if (seen !== at_end)
          fail($sformatf("%s: BIST_STATUS %h at the end, expected %h", what, seen, at_end));
        if (high - bist_start_low - 1 < length_high)
          length_high = high - bist_start_low - 1;
      end
    endfunction

    // Starts a test and checks it from the first read on.
    task bist_start(string what);
      bit [31:0] seen;
      int tests;
      tests = bist_tests;
      reg_write(ADDR_BIST_CMD, BIST_START);
      if (bist_tests == tests) begin
        fail($sformatf("%s: the start was not taken", what));
        return;
      end
      reg_read(ADDR_BIST_STATUS, seen);
      bist_judge(seen, BIST_PASSED, {what, ", read after the start"});
      expect_read(ADDR_BIST_FAIL, 32'h0, {what, ", BIST_FAIL after the start"});
      expect_read(ADDR_BIST_CMD, 32'h0, {what, ", BIST_CMD"});
    endtask

    // Waits for the pin cycle in which a request raised at the next falling
    // cfg_clk edge is accepted at the latest (before) or at the earliest.
    task wait_accept(longint cycle, bit by_then);
      while (pins.cycle + 15 + (by_then ? 6 : 0) <= cycle)
        @(negedge pins.cfg_clk);
    endtask

    // Polls BIST_STATUS until busy falls. aim < 0 places the first read to end
    // just before the earliest end of the test, aim > 0 to begin just after
    // the latest, and aim 0 polls from now.
    task bist_wait_end(int aim, bit [31:0] at_end, string what);
      bit [31:0] seen;
      int reads;
      if (aim < 0)
        wait_accept(bist_start_low + BIST_CYCLES + CORE_TO_ACK - bist_span, 1'b1);
      else if (aim > 0)
        wait_accept(bist_start_high + BIST_CYCLES + 1 - PORT_TO_CORE, 1'b0);
      reads = 0;
      do begin
        reg_read(ADDR_BIST_STATUS, seen);
        bist_judge(seen, at_end, what);
        reads++;
      end while (seen === BIST_RUNNING && reads < 400);
      if (seen === BIST_RUNNING)
        fail($sformatf("%s: still busy after %0d reads", what, reads));
      bist_active = 1'b0;
      if (at_end == BIST_PASSED)
        expect_read(ADDR_BIST_FAIL, 32'h0, {what, ", BIST_FAIL at the end"});
      if (length_low > run_length_low)
        run_length_low = length_low;
      if (length_high < run_length_high)
        run_length_high = length_high;
      $display("%s: start in cycles %0d to %0d, busy for %0d to %0d cycles by the reads",
               what, bist_start_low, bist_start_high, length_low, length_high);
    endtask

    // Settles a start that may or may not have been performed.
    task bist_settle(string what);
      bit [31:0] seen;
      int index;
      if (bist_open < 0)
        return;
      index = bist_open;
      bist_open = -1;
      reg_read(ADDR_BIST_STATUS, seen);
      if (seen === BIST_RUNNING) begin
        if (access_high() - 1 < model.test_start_high[index])
          model.test_start_high[index] = access_high() - 1;
        model.selftest_confirm(index);
        $display("%s: the start was performed", what);
        bist_take(index);
        bist_judge(seen, BIST_PASSED, what);
      end else begin
        model.selftest_cancel(index);
        $display("%s: the start did nothing (BIST_STATUS %h)", what, seen);
        if (bist_active)
          bist_judge(seen, BIST_PASSED, what);
        else if (seen !== 32'h0)
          fail($sformatf("%s: BIST_STATUS %h with no test run", what, seen));
      end
    endtask

    // The test's effect on the tables is in the model, so each result and each
    // read back is checked against it; photons are held off while the traffic's
    // cells are loaded again, so that no lookup meets a word being rewritten.
    task reload_cells();
      int percent;
      percent = cl_percent;
      cl_percent = 0;
      wait_crossings(int'(model.latest().d) + 8);
      load_cells(cells);
      cl_percent = percent;
    endtask

    task expect_word(int lane, int address, string what);
      bit [63:0] c;
      table_read(lane, address, c);
      if (c !== model.table_word[lane][address]
          && !(model.table_either[lane][address] && c === model.table_alt[lane][address]))
        fail($sformatf("%s: lane %0d address %0d reads %h, expected %h%s", what, lane, address, c,
                       model.table_word[lane][address],
                       model.table_either[lane][address] ? $sformatf(" or %h", model.table_alt[lane][address]) : ""));
    endtask

    // Holds the core in reset from about the pin cycle given.
    task core_reset_at(longint cycle, int cycles);
      while (pins.cycle + 1 < cycle)
        @(posedge pins.clk);
      core_reset_request = cycles;
      wait (core_reset_left == 0 && core_reset_request == 0 && pins.rst_n === 1'b1);
    endtask

    // Phase of a test that a core reset in cycle X met, for every start in the
    // test's window: 0 the wait, 1 to 6 steps 0 to 5, 7 the last compares,
    // 8 after the end, -1 open.
    function int reset_phase(longint cycle);
      int low;
      int high;
      low = bist_phase(cycle - bist_start_high);
      high = bist_phase(cycle - bist_start_low);
      return (low == high) ? low : -1;
    endfunction

    function int bist_phase(longint offset);
      longint access;
      int step;
      bit write;
      int address;
      bit inverse;
      if (offset <= BIST_WAIT)
        return 0;
      if (offset > BIST_CYCLES)
        return 8;
      access = offset - BIST_WAIT - 1;
      if (access >= MARCH_ACCESSES)
        return 7;
      march_access(int'(access), step, write, address, inverse);
      return step + 1;
    endfunction

    // Writes to BIST_CMD that must start nothing
    task bist_refused(bit [31:0] word);
      reg_write(ADDR_BIST_CMD, word);
      expect_read(ADDR_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after BIST_CMD %h", word));
    endtask

    // Registers, refused keys and a full test with its length, in traffic
    task selftest_registers();
      bit [31:0] seen;
      longint target;

      expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after core reset");
      expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after core reset");
      expect_read(ADDR_BIST_CMD, 32'h0, "BIST_CMD");
      for (int b = 8; b < 32; b++)
        bist_refused(BIST_START ^ (32'h1 << b));
      bist_refused(BIST_START | 32'h2);
      bist_refused(BIST_START & ~32'h1);
      reg_write(ADDR_BIST_STATUS, 32'hffff_ffff);
      reg_write(ADDR_BIST_FAIL, 32'hffff_ffff);
      expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
      expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
      reg_write(8'h1b, 32'hffff_ffff);
      expect_read(8'h1b, 32'h0, "address after BIST_FAIL");
      if (bist_tests != 0)
        fail("a refused BIST_CMD write was taken as a start");

      // A keyed write while the test runs, the wrong key too, does nothing;
      // the first read is placed to end just before the test's earliest end.
      bist_start("first test");
      wait_crossings(600);
      reg_write(ADDR_BIST_CMD, BIST_START);
      reg_write(ADDR_BIST_CMD, BIST_START & ~32'h1);
      if (bist_open >= 0)
        fail("a start in mid-test was taken as a new test");
      bist_wait_end(-1, BIST_PASSED, "first test");

      // the first read placed just after the latest end
      bist_start("second test");
      bist_wait_end(1, BIST_PASSED, "second test");

      // A start aimed at the last cycle of a test: there it does nothing, a
      // cycle later it starts a test, and the status read tells which.
      bist_start("third test");
      target = (bist_start_low + bist_start_high) / 2 + BIST_CYCLES - (bist_span - CORE_TO_ACK + PORT_TO_CORE) / 2;
      wait_accept(target + 3, 1'b1);
      reg_write(ADDR_BIST_CMD, BIST_START);
      $display("start aimed at the last cycle: performed in %0d to %0d, the test ends in %0d to %0d",
               access_low(), access_high(), bist_start_low + BIST_CYCLES, bist_start_high + BIST_CYCLES);
      bist_settle("start at the end of the third test");
      if (bist_active)
        bist_wait_end(0, BIST_PASSED, "test started at the end of the third");
      $display("busy length bound by the reads of this run: %0d to %0d cycles (BIST_CYCLES %0d)",
               run_length_low, run_length_high, BIST_CYCLES);
    endtask

    // Table commands while a test runs are rejected. A command let through in
    // step 5 would land either on a word that the March has read for the last
    // time, which then keeps the command's word and shows at read back, or on
    // a word still to be read, which fails the test.
    task selftest_table_commands(string what);
      bit [31:0] low;
      bit [31:0] high;
      longint step5;
      step5 = bist_start_high + BIST_WAIT + 1 + MARCH_ACCESSES - MARCH_ADDRESSES;
      reg_read(ADDR_TBL_RDATA0, low);
      reg_read(ADDR_TBL_RDATA1, high);
      reg_write(ADDR_STATUS, 32'h20);
      while (pins.cycle < step5 - 260)
        @(posedge pins.clk);
      stage(ADDR_TBL_SEL, 0);
      stage(ADDR_TBL_ADDR, 3);
      stage(ADDR_TBL_DATA0, 32'h0123_4567);
      stage(ADDR_TBL_DATA1, 32'h0000_0089);
      while (pins.cycle < step5 + 20)
        @(posedge pins.clk);
      reg_write(ADDR_TBL_CMD, 32'h1);
      stage(ADDR_TBL_SEL, LANES - 1);
      stage(ADDR_TBL_ADDR, 500);
      reg_write(ADDR_TBL_CMD, 32'h2);
      reg_write(ADDR_TBL_CMD, 32'h4);
      expect_status(8'h3f, {what, ", table commands in step 5"});
      expect_read(ADDR_TBL_RDATA0, low, {what, ", TBL_RDATA0 after a read back in a test"});
      expect_read(ADDR_TBL_RDATA1, high, {what, ", TBL_RDATA1 after a read back in a test"});
      if (!model.sticky[5])
        fail({what, ": the bench's table commands missed the test"});
    endtask

    // Starts in each cluster phase of sustained traffic
    // The accepting edge is aimed at the cluster phase still missing, and a
    // start that lands in another phase is counted there.
    task selftest_in_traffic();
      int phase;
      int aim;
      for (int k = 0; k < 6 && start_phases != 3'b111; k++) begin
        aim = start_phases[0] ? (start_phases[1] ? 2 : 1) : 0;
        while (cluster_phase(pins.cycle + 15) != aim)
          @(negedge pins.cfg_clk);
        bist_start($sformatf("start %0d", k));
        phase = cluster_phase(accept_cycle);
        start_phases = start_phases | (3'b001 << phase);
        $display("start %0d: accepted in cluster phase %0d, performed in cycles %0d to %0d", k, phase,
                 bist_start_low, bist_start_high);
        wait_crossings(400);
        case (k)
          0: selftest_table_commands("start in phase 0");
          1: begin
            reg_write(ADDR_OFFSET, 32'd20);
            expect_read(ADDR_OFFSET, 32'd20, "OFFSET written during a test");
          end
          default: begin
            reg_write(ADDR_OFFSET, 32'd6);
            reg_write(ADDR_WEIGHTS, 32'h000c_0a30);
          end
        endcase
        bist_wait_end(0, BIST_PASSED, $sformatf("start %0d", k));
        if (k == 0) begin
          expect_table(0, 3, "word written by a rejected command");
          expect_table(LANES - 1, 500, "word written by a rejected raw command");
        end
        wait_crossings(60);
        reload_cells();
        reg_write(ADDR_STATUS, 32'hff);
        wait_crossings(60);
      end
      if (start_phases != 3'b111)
        fail($sformatf("starts accepted in cluster phases %b only", start_phases));
      $display("results across the tests: %0d not written, %0d either, %0d written after a test",
               model.test_results[1], model.test_results[2], model.test_results[3]);
      if (model.test_results[1] < 3000 || model.test_results[2] < 10 || model.test_results[3] < 1000)
        fail("too few results on some side of the tests");
    endtask

    // A core reset in each phase of a test. After it BIST_STATUS and BIST_FAIL
    // read 0, the words the test reached read back as the model has them, and
    // traffic on reloaded cells equals the model.
    task selftest_core_resets();
      string names[9];
      longint target;
      int phase;
      names = '{"the wait", "step 0", "step 1", "step 2", "step 3", "step 4", "step 5", "the last compares",
                "after the end"};
      // the wait last, so that the words it reads back are known
      for (int i = 0; i < 8; i++) begin
        int k;
        k = (i + 1) % 8;
        if (k == 0) begin
          // The wait lasts 16 cycles from the start, which reg_ack follows by
          // 12 or more, so the reset is placed from the accepting edge and held
          // until reg_ack has risen within it.
          fork
            reg_write(ADDR_BIST_CMD, BIST_START);
            begin
              wait (pins.reg_req === 1'b1);
              repeat (2) @(posedge pins.cfg_clk);
              target = pins.cycle + PORT_TO_CORE + BIST_WAIT - 1;
              while (pins.cycle + 1 < target)
                @(posedge pins.clk);
              core_reset_request = 40;
            end
          join
          wait (core_reset_left == 0 && core_reset_request == 0 && pins.rst_n === 1'b1);
          phase = (reset_outcome == 1 && core_reset_cycle > access_high()
                   && core_reset_cycle <= access_low() + BIST_WAIT) ? 0 : -1;
          if (reset_outcome != 1)
            fail($sformatf("start before a reset in the wait: reg_ack %0d cycles after the reset ended",
                           pins.ack_cycle - core_reset_release));
        end else begin
          bist_start($sformatf("test cut in %s", names[k]));
          if (k == 7)
            target = bist_start_high + BIST_WAIT + 1 + MARCH_ACCESSES;
          else
            target = (bist_start_low + bist_start_high) / 2 + BIST_WAIT + 1
                     + ((k == 1) ? 256 : (k == 6) ? MARCH_ACCESSES - 256 : 512 + 1024 * (k - 2) + 512);
          core_reset_at(target, 6);
          phase = reset_phase(core_reset_cycle);
        end
        if (phase >= 0)
          reset_phases[phase] = 1'b1;
        $display("core reset in cycle %0d, aimed at %s: %s", core_reset_cycle, names[k],
                 (phase >= 0) ? names[phase] : "open between two phases");
        bist_active = 1'b0;
        expect_read(ADDR_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS after a reset in %s", names[k]));
        expect_read(ADDR_BIST_FAIL, 32'h0, $sformatf("BIST_FAIL after a reset in %s", names[k]));
        // words that the test reached even when cut in step 0
        expect_word(1, 0, $sformatf("word after a reset in %s", names[k]));
        expect_word(LANES - 1, 100, $sformatf("word after a reset in %s", names[k]));
        expect_word(0, 230, $sformatf("word after a reset in %s", names[k]));
        reload_cells();
        configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd6, 32'h3);
        wait_crossings(40);
        expect_read(ADDR_BIST_STATUS, 32'h0, $sformatf("BIST_STATUS in traffic after a reset in %s", names[k]));
      end
      for (int k = 0; k < 7; k++)
        if (!reset_phases[k])
          fail($sformatf("no core reset was certain to fall in %s", names[k]));
      if (!reset_phases[7])
        $display("the reset aimed at the last compares may have come after the end, which leaves the same state");

      // A start whose request rose just before a core reset is performed
      // after it, so a test runs then; software reads BIST_STATUS to find it.
      fork
        reg_write(ADDR_BIST_CMD, BIST_START);
        begin
          wait (pins.reg_req === 1'b1);
          @(posedge pins.clk);
          core_reset_request = 12;
        end
      join
      bist_settle("start requested just before a core reset");
      if (!bist_active)
        fail("no test ran after a start requested just before a core reset");
      else
        bist_wait_end(0, BIST_PASSED, "test started across a core reset");
      reload_cells();
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd6, 32'h3);
      wait_crossings(40);
    endtask

    // Counters within bounds of scrub finds on top of the model's lookups
    task expect_counters_within(int corrected_low, int corrected_high, int uncorrectable_low,
                                int uncorrectable_high, string what);
      int at_request;
      int at_ack;
      bit [31:0] seen;
      at_request = model.corrected_count;
      reg_read(ADDR_ERR_CORR, seen);
      at_ack = model.corrected_count;
      if (seen < saturated(at_request + corrected_low) || seen > saturated(at_ack + corrected_high))
        fail($sformatf("%s: ERR_CORR %0d, expected %0d to %0d", what, seen, at_request + corrected_low,
                       at_ack + corrected_high));
      at_request = model.uncorrectable_count;
      reg_read(ADDR_ERR_UNCORR, seen);
      at_ack = model.uncorrectable_count;
      if (seen < saturated(at_request + uncorrectable_low) || seen > saturated(at_ack + uncorrectable_high))
        fail($sformatf("%s: ERR_UNCORR %0d, expected %0d to %0d", what, seen, at_request + uncorrectable_low,
                       at_ack + uncorrectable_high));
    endtask

    // Lookups and scrub after a finished and after a cut test, before reload,
    // and a start right after the scrub found a single error.
    task selftest_ecc();
      bit [63:0] c;
      bit [63:0] fixed;
      bit [63:0] seen;
      bit [56:0] d;
      bit [31:0] word;
      int finds;
      int clean;
      int following;
      int held;
      int written_back;
      longint enable_low;
      longint enable_high;
      int reads_low;
      int reads_high;
      longint target;

      c = secded_encode(57'h0_0f0f_1234_5678) ^ (64'h1 << 21);
      void'(secded_decode(c, d));
      fixed = secded_encode(d);
      for (int l = 0; l < LANES; l++) begin
        model.lane_corrected[l] = 0;
        model.lane_uncorrectable[l] = 0;
      end
      for (int attempt = 0; attempt < 4 && !scrub_pending; attempt++) begin
        // Lane 0 holds single errors, so the scrub spends a crossing finding
        // each and one writing it back. The port's accesses keep nearly the
        // same spacing in crossings, since cfg_clk's period is close to two of
        // them, so the attempts shift the errors by a clean word at address 0
        // and the cluster framing by a cycle instead.
        gen_on = 1'b0;
        core_reset(6);
        repeat (attempt / 2) @(posedge pins.clk);
        start_traffic(0);
        configure(32'h0008_0610, 32'd12000, 32'h3f80, 32'd5, 32'h0);
        clean = attempt % 2;
        for (int a = 0; a < 24; a++)
          if (a < clean)
            table_write_raw(0, a, fixed);
          else
            table_write_raw(0, a, c);
        reg_write(ADDR_CTRL, 32'h2);
        bist_start($sformatf("start after a scrub find, attempt %0d", attempt));
        reg_read(ADDR_ERR_CORR, word);
        finds = int'(word);
        reg_read(ADDR_ERR_UNCORR, word);
        reg_write(ADDR_CTRL, 32'h0);
        wait_crossings(300);
        expect_read(ADDR_ERR_CORR, finds, "ERR_CORR while the test runs");
        expect_read(ADDR_ERR_UNCORR, word, "ERR_UNCORR while the test runs");
        bist_wait_end(0, BIST_PASSED, $sformatf("start after a scrub find, attempt %0d", attempt));
        if (finds < 3 || finds > 20) begin
          fail($sformatf("%0d single errors found before the start", finds));
          break;
        end
        following = clean + finds;

        // Every word reads B, the dropped write-back's address included.
        for (int a = following - 2; a <= following + 1; a++)
          expect_table(0, a, "word after a finished test");
        expect_table(1, 0, "word after a finished test");
        expect_table(LANES - 1, 511, "word after a finished test");

        // The scrub goes on from its held address. Lane 0 gets single errors at
        // four addresses around it; the lowest one written back is where it went on.
        for (int a = following - 2; a <= following + 1; a++)
          table_write_raw(0, a, c);
        reg_write(ADDR_ERR_CORR, 32'h0);
        reg_write(ADDR_CTRL, 32'h2);
        reg_write(ADDR_CTRL, 32'h0);
        held = -1;
        written_back = 0;
        for (int a = following - 2; a <= following + 1; a++) begin
          table_read(0, a, seen);
          if (seen === fixed) begin
            written_back++;
            if (held < 0)
              held = a;
          end else if (seen !== c)
            fail($sformatf("lane 0 address %0d holds %h after the scrub", a, seen));
          model.table_write(0, a, seen);
        end
        expect_read(ADDR_ERR_CORR, written_back, "ERR_CORR of the scrub after the test");
        if (held != following - 1 && held != following)
          fail($sformatf("%0d finds from address %0d before the start, the scrub went on at address %0d", finds, clean, held));
        if (written_back != following + 2 - held)
          fail($sformatf("scrub after the test wrote back %0d words from address %0d", written_back, held));
        scrub_pending = (held == following - 1);
        $display("attempt %0d: %0d finds from address %0d before the start, the scrub went on at address %0d%s", attempt, finds, clean,
                 held, scrub_pending ? ", so the pending write-back was dropped and its address read again" : "");
      end
      if (!scrub_pending)
        fail("no start met a pending scrub write-back");

      // lookups of the words a finished test left
      reg_write(ADDR_ERR_CORR, 32'h0);
      reg_write(ADDR_ERR_UNCORR, 32'h0);
      reg_write(ADDR_STATUS, 32'hff);
      reg_write(ADDR_CTRL, 32'h1);
      wait_crossings(30);
      expect_counters(0, 0, "lookups after a finished test");
      expect_status(8'hff, "lookups after a finished test");
      if (model.uncorrectable_count == 0)
        fail("no lookup after the finished test");
      require_lane_errors('0, '1, "lookups after a finished test");

      // a test cut short in step 3
      reg_write(ADDR_CTRL, 32'h0);
      bist_start("test cut in step 3");
      target = bist_start_high + BIST_WAIT + 1 + 2560 + 600;
      core_reset_at(target, 6);
      if (reset_phase(core_reset_cycle) != 4)
        fail($sformatf("core reset in cycle %0d missed step 3", core_reset_cycle));
      bist_active = 1'b0;
      expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a reset in step 3");
      expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a reset in step 3");
      for (int a = 0; a < MARCH_ADDRESSES; a += 73)
        expect_word(a % LANES, a, "word after a test cut short");
      for (int a = 203; a < 220; a += 2)
        expect_word(0, a, "word near the March at the reset");
      configure(32'h0008_0610, 32'd12000, 32'h3f80, 32'd5, 32'h1);
      for (int l = 0; l < LANES; l++) begin
        model.lane_corrected[l] = 0;
        model.lane_uncorrectable[l] = 0;
      end
      wait_crossings(30);
      expect_counters(0, 0, "lookups after a test cut short");
      expect_status(8'hff, "lookups after a test cut short");
      require_lane_errors('0, '1, "lookups after a test cut short");

      // The scrub finds every word uncorrectable, one address a crossing in
      // every lane, from the first crossing after its enable to the last one before.
      reg_write(ADDR_CTRL, 32'h3);
      enable_low = access_low();
      enable_high = access_high();
      reg_write(ADDR_CTRL, 32'h1);
      reads_low = int'((access_low() - enable_high) / 3) - 2;
      reads_high = int'((access_high() - enable_low) / 3) + 2;
      model.sticky[7] = 1'b1;
      expect_counters_within(0, 0, LANES * reads_low, LANES * reads_high, "scrub after a test cut short");
      expect_status(8'hff, "scrub after a test cut short");

      // reload, clear, and traffic as before the tests
      reload_cells();
      reg_write(ADDR_ERR_CORR, 32'h0);
      reg_write(ADDR_ERR_UNCORR, 32'h0);
      reg_write(ADDR_STATUS, 32'hff);
      wait_crossings(30);
      expect_counters(0, 0, "traffic after the reload");
      expect_status(8'hff, "traffic after the reload");
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // A configuration reset during a test: the test goes on.
    task selftest_cfg_reset();
      bist_start("test across configuration resets");
      wait_crossings(300);
      cfg_reset_pulse();
      expect_read(ADDR_BIST_STATUS, BIST_RUNNING, "BIST_STATUS after a configuration reset");
      wait_crossings(300);
      @(negedge pins.cfg_clk);
      pins.reg_we = 1'b0;
      pins.reg_addr = ADDR_BIST_STATUS;
      pins.reg_req = 1'b1;
      repeat (2) @(negedge pins.cfg_clk);
      cfg_reset_pulse();
      bist_wait_end(0, BIST_PASSED, "test across configuration resets");
      reload_cells();
      wait_crossings(40);
    endtask

    // Tests back to back in traffic, for the power and IR run
    task run_selftest_power();
      longint first;
      cells = '{7, 70, 140, 210, 280, 350, 420, 490};
      load_cells(cells);
      configure(32'h0009_0714, 32'd20000, 32'h3f9c, 32'd6, 32'h3);
      start_traffic(0);
      wait_crossings(30);
      first = pins.cycle;
      while (real'(pins.cycle - first) * period_ns < 100000.0) begin
        bist_start("back to back");
        bist_wait_end(0, BIST_PASSED, "back to back");
      end
      $display("%0d tests in %0.1f us", bist_tests, real'(pins.cycle - first) * period_ns / 1000.0);
      gen_on = 1'b0;
      repeat (LATENCY + 6) @(posedge pins.clk);
    endtask

    // figures of the sustained run
    task report_figures();
      int largest;
      int smallest;
      real per_decision;
      if (latencies.size() < 2) begin
        fail("too few results for the figures");
        return;
      end
      largest = latencies[0];
      smallest = latencies[0];
      foreach (latencies[i]) begin
        if (latencies[i] > largest)
          largest = latencies[i];
        if (latencies[i] < smallest)
          smallest = latencies[i];
      end
      per_decision = real'(result_cycles[result_cycles.size() - 1] - result_cycles[0])
                     / real'(result_cycles.size() - 1);
      $display("crossings measured: %0d", latencies.size());
      $display("FIGURE latency_cycles %0d", largest);
      $display("FIGURE latency_spread_cycles %0d", largest - smallest);
      $display("FIGURE cycles_per_decision %0.3f", per_decision);
      if (latencies.size() < 1000)
        fail($sformatf("workload measured only %0d crossings", latencies.size()));
    endtask


    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      $display("test %s, clk period %0.3f ns", test_name, period_ns);
      power_up();
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_settings("reset values");

      case (test_name)
        "workload", "offset1", "offset2", "sparse", "weights", "extremes":
          run_vectors(test_name);
        "reframe": run_reframe();
        "ecc": run_ecc();
        "bank_upset": run_bank_upset();
        "saturate": run_saturate();
        "settings": run_settings();
        "cfg_reset": run_cfg_reset();
        "core_reset": run_core_reset();
        "selftest_power": run_selftest_power();
        default: fail({"unknown test ", test_name});
      endcase

      if (test_name == "workload")
        report_figures();
      if (model.unknown_cells > 0)
        fail($sformatf("%0d results used table cells that were never loaded", model.unknown_cells));
      $display("%0d results checked against the reference model", model.checked);
      report_veto_cases();
      if (error_count == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL (%0d errors)", error_count);
        $fatal(1, "%0d errors", error_count);
      end
    endtask

  endclass

endpackage
