// Take-effect cycle of the delayed veto (CTRL[2]) at the result pins of tof3_top
module veto_timing_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;

  // writes per direction in each stream mode, and the window counted around a write
  localparam int ROUNDS = 6;
  localparam int WINDOW_BEFORE = 4;
  localparam int WINDOW_AFTER = 6;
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

  // core-side write of CTRL
  wire ctrl_write = dut.u_reg_file.core_req & dut.u_reg_file.core_we & (dut.u_reg_file.core_addr == ADDR_CTRL);
  wire written_veto = dut.u_reg_file.core_wdata[2];

  // Cycle n runs from the n-th rising edge of clk to the next one. Everything is
  // sampled and driven at the falling edge, away from the design's own edges.
  longint cycle = 0;
  always @(posedge clk) cycle++;

  // result stream
  // The datapath stays idle and the result word is forced at the input of the
  // output register instead. Real traffic gives a result with status bit 0 and
  // every delayed bit set only now and then, and here we need one on any cycle.
  typedef enum {STREAM_OFF, STREAM_CADENCE, STREAM_BACK_TO_BACK} stream_t;

  stream_t stream = STREAM_OFF;
  int phase = 0;
  logic drive_valid = 1'b0;
  logic [RES_W-1:0] drive_word = '0;

  typedef struct {
    longint           cycle;
    logic [RES_W-1:0] word;
  } pending_t;

  pending_t pending [$];

  // writes seen in the core
  typedef struct {
    longint cycle;
    bit     value;
    bit     cadence;
  } write_t;

  write_t writes [$];

  int errors = 0;
  int checked = 0;
  int in_window = 0;
  int at_plus1 [2] = '{0, 0};
  int at_plus2 [2] = '{0, 0};
  int cadence_plus1 = 0;
  int cadence_plus2 = 0;

  // delayed bits of a result word, lane 0 in bit 0
  function automatic logic [N_LANES-1:0] delayed_bits(input logic [RES_W-1:0] word);
    logic [N_LANES-1:0] bits;
    for (int lane = 0; lane < N_LANES; lane++) bits[lane] = word[LANE_RES_W * lane + LANE_DELAYED_BIT];
    return bits;
  endfunction

  // veto of the result at the pins, new from C+2 on
  function automatic bit veto_for(input longint pin_cycle);
    bit value = 1'b0;
    foreach (writes[index])
      if (writes[index].cycle + 2 <= pin_cycle) value = writes[index].value;
    return value;
  endfunction

  function automatic void fail(input string message);
    if (errors < SHOWN_ERRORS) $display("%t: %s", $realtime, message);
    errors++;
  endfunction

  task automatic check_result();
    pending_t expected;
    bit veto;
    logic [RES_W-1:0] wanted;
    if (pending.size() != 0 && pending[0].cycle < cycle) begin
      fail($sformatf("result due in cycle %0d never came", pending[0].cycle));
      void'(pending.pop_front());
    end
    if (pending.size() != 0 && pending[0].cycle == cycle) begin
      expected = pending.pop_front();
      if (res_valid !== 1'b1) begin
        fail($sformatf("cycle %0d: res_valid is %b, a result was due", cycle, res_valid));
        return;
      end
    end else begin
      if (res_valid !== 1'b0) fail($sformatf("cycle %0d: res_valid is %b, no result was due", cycle, res_valid));
      return;
    end

    veto = veto_for(cycle);
    wanted = expected.word;
    if (veto && wanted[RES_STATUS_LSB])
      for (int lane = 0; lane < N_LANES; lane++) wanted[LANE_RES_W * lane + LANE_DELAYED_BIT] = 1'b0;
    checked++;

    foreach (writes[index]) begin
      longint offset = cycle - writes[index].cycle;
      string label;
      if (offset < -WINDOW_BEFORE || offset > WINDOW_AFTER) continue;
      in_window++;
      if (offset == 1) begin
        at_plus1[writes[index].value]++;
        if (writes[index].cadence) cadence_plus1++;
      end
      if (offset == 2) begin
        at_plus2[writes[index].value]++;
        if (writes[index].cadence) cadence_plus2++;
      end
      label = $sformatf("write %0d of %0d in cycle C = %0d, result at C%s%0d", index, writes[index].value,
                        writes[index].cycle, offset < 0 ? "" : "+", offset);
      if (delayed_bits(res_data) !== delayed_bits(wanted))
        fail($sformatf("%s: delayed bits %b, expected %b from the %s value %0d", label, delayed_bits(res_data),
                       delayed_bits(wanted), offset >= 2 ? "new" : "old", veto));
    end

    if (res_data !== wanted)
      fail($sformatf("cycle %0d: result %h, expected %h with the veto at %0d", cycle, res_data, wanted, veto));
  endtask

  function automatic logic [RES_W-1:0] random_word();
    logic [RES_W-1:0] word;
    for (int low = 0; low < RES_W; low += 32) word = {32'($urandom), word[RES_W-1:32]};
    word[RES_STATUS_LSB] = 1'b1;
    for (int lane = 0; lane < N_LANES; lane++) word[LANE_RES_W * lane + LANE_DELAYED_BIT] = 1'b1;
    return word;
  endfunction

  always @(negedge clk) begin
    if (ctrl_write) writes.push_back('{cycle, written_veto, stream == STREAM_CADENCE});
    if (stream != STREAM_OFF || pending.size() != 0) check_result();

    case (stream)
      STREAM_CADENCE: drive_valid = ((cycle + phase) % 3) == 0;
      STREAM_BACK_TO_BACK: drive_valid = 1'b1;
      default: drive_valid = 1'b0;
    endcase
    if (drive_valid) begin
      drive_word = random_word();
      pending.push_back('{cycle + 1, drive_word});
    end
  end

  task automatic write_veto(input bit value, input int gap);
    host.write(ADDR_CTRL, {29'd0, value, 2'b00});
    repeat (gap) @(posedge cfg_clk);
  endtask

  initial begin
    automatic int issued = 0;
    automatic int ones = 0;
    $timeformat(-9, 3, " ns", 12);

    // reset
    #(CFG_PERIOD * 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // forced results
    @(negedge clk);
    force dut.result_valid = drive_valid;
    force dut.result_data = drive_word;
    stream = STREAM_CADENCE;
    repeat (4) @(posedge cfg_clk);

    // Three-cycle cadence, its phase stepped between writes. The cfg_clk period is
    // within 0.2% of six core cycles, so the write slips against a fixed cadence
    // by only one cycle in about 80 cfg_clk periods.
    for (int round = 0; round < ROUNDS; round++) begin
      for (int value = 1; value >= 0; value--) begin
        phase = (2 * round + value) % 3;
        write_veto(value[0], 3 + round % 2);
        issued++;
        ones += value;
      end
    end

    // a result on every cycle
    stream = STREAM_BACK_TO_BACK;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int value = 1; value >= 0; value--) begin
        write_veto(value[0], 3 + round % 2);
        issued++;
        ones += value;
      end
    end

    stream = STREAM_OFF;
    repeat (4) @(negedge clk);
    release dut.result_valid;
    release dut.result_data;

    // summary
    if (writes.size() != issued)
      fail($sformatf("%0d CTRL writes issued, %0d seen in the core", issued, writes.size()));
    if (pending.size() != 0) fail($sformatf("%0d results never reached the pins", pending.size()));
    for (int value = 0; value < 2; value++) begin
      if (at_plus1[value] == 0) fail($sformatf("no result at C+1 of a write of %0d", value));
      if (at_plus2[value] == 0) fail($sformatf("no result at C+2 of a write of %0d", value));
    end
    if (cadence_plus1 == 0 || cadence_plus2 == 0)
      fail("the cadence phase sweep missed C+1 or C+2");
    errors += host.timeouts;

    $display("writes: %0d seen in the core, %0d of 1 and %0d of 0", writes.size(), ones, issued - ones);
    $display("results checked: %0d, %0d of them within C-%0d to C+%0d of a write", checked, in_window,
             WINDOW_BEFORE, WINDOW_AFTER);
    $display("results at C+1: %0d after writes of 1, %0d after writes of 0, %0d in the cadence", at_plus1[1],
             at_plus1[0], cadence_plus1);
    $display("results at C+2: %0d after writes of 1, %0d after writes of 0, %0d in the cadence", at_plus2[1],
             at_plus2[0], cadence_plus2);
    if (errors != 0) begin
      $error("delayed veto timing wrong");
      $display("VETO TIMING FAIL (%0d errors)", errors);
    end else begin
      $display("VETO TIMING PASS");
    end
    $finish;
  end

endmodule
