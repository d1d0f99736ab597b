// Asynchronous core reset during SRAM traffic and self-tests in tof3_top

// pin records of every SRAM macro, filled by the bound checkers
package sram_pin_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Zero-delay RTL changes a flop output in the time step of its edge, so any
  // change later than this after a rising A_CLK is one the macro could see.
  localparam realtime WINDOW = 0.05ns;
  localparam int SHOWN = 12;

  string names [$];
  int accesses [$];
  int writes [$];
  int changes [$];
  int outside [$];
  int misused [$];
  int shown = 0;

  function automatic int enroll(input string name);
    names.push_back(name);
    accesses.push_back(0);
    writes.push_back(0);
    changes.push_back(0);
    outside.push_back(0);
    misused.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic int total_outside();
    int total = 0;
    foreach (outside[id]) total += outside[id];
    return total;
  endfunction

  function automatic int total_misused();
    int total = 0;
    foreach (misused[id]) total += misused[id];
    return total;
  endfunction
endpackage

module sram_pin_check #(
  parameter int ADDR_W = 9
) (
  input wire              clk,
  input wire              men,
  input wire              wen,
  input wire              ren,
  input wire [ADDR_W-1:0] addr,
  input wire [63:0]       din,
  input wire [63:0]       bm
);
  timeunit 1ns;
  timeprecision 1ps;

  int id;
  realtime last_edge = -1.0ns;
  logic [3+ADDR_W+128-1:0] last_pins;

  initial begin
    id = sram_pin_pkg::enroll($sformatf("%m"));
    last_pins = {men, wen, ren, addr, din, bm};
  end

  // A single-port access either reads or writes, and neither enable rises without A_MEN.
  always @(posedge clk) begin
    last_edge = $realtime;
    if (men === 1'b1) begin
      sram_pin_pkg::accesses[id]++;
      if (wen === 1'b1) sram_pin_pkg::writes[id]++;
    end
    if ((wen === 1'b1 && ren === 1'b1) || ((wen === 1'b1 || ren === 1'b1) && men !== 1'b1)) begin
      sram_pin_pkg::misused[id]++;
      if (sram_pin_pkg::shown < sram_pin_pkg::SHOWN) begin
        $display("%m: A_MEN %b A_WEN %b A_REN %b at the edge at %.3f ns", men, wen, ren, $realtime);
        sram_pin_pkg::shown++;
      end
    end
  end

  always @(men or wen or ren or addr or din or bm) begin
    logic [3+ADDR_W+128-1:0] pins;
    string which;
    pins = {men, wen, ren, addr, din, bm};
    if ($realtime > 0 && pins !== last_pins) begin
      sram_pin_pkg::changes[id]++;
      if (last_edge < 0 || $realtime - last_edge > sram_pin_pkg::WINDOW) begin
        sram_pin_pkg::outside[id]++;
        if (sram_pin_pkg::shown < sram_pin_pkg::SHOWN) begin
          which = "";
          if (pins[130+ADDR_W] !== last_pins[130+ADDR_W]) which = {which, " A_MEN"};
          if (pins[129+ADDR_W] !== last_pins[129+ADDR_W]) which = {which, " A_WEN"};
          if (pins[128+ADDR_W] !== last_pins[128+ADDR_W]) which = {which, " A_REN"};
          if (pins[128 +: ADDR_W] !== last_pins[128 +: ADDR_W]) which = {which, " A_ADDR"};
          if (pins[64 +: 64] !== last_pins[64 +: 64]) which = {which, " A_DIN"};
          if (pins[0 +: 64] !== last_pins[0 +: 64]) which = {which, " A_BM"};
          $display("%m:%s changed at %.3f ns, %.3f ns after the last rising A_CLK", which,
                   $realtime, $realtime - last_edge);
          sram_pin_pkg::shown++;
        end
      end
    end
    last_pins = pins;
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_check #(.ADDR_W(8)) u_pin_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_check #(.ADDR_W(9)) u_pin_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .addr(A_ADDR), .din(A_DIN), .bm(A_BM)
);

module sram_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;
  localparam int OFFSETS = 40;
  localparam int TRIGGER_TIMEOUT = 3000;
  localparam int RESET_CYCLES = 3;
  localparam int MACROS = 2 * N_LANES;

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_OFFSET = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_SEL = 8'h10;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_ADDR = 8'h11;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA0 = 8'h12;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_DATA1 = 8'h13;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_CMD = 8'h14;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_RDATA0 = 8'h15;
  localparam logic [REG_ADDR_W-1:0] ADDR_TBL_RDATA1 = 8'h16;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_CMD = 8'h18;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_STATUS = 8'h19;
  localparam logic [REG_ADDR_W-1:0] ADDR_BIST_FAIL = 8'h1A;

  // SRAM accesses that a reset is placed against
  typedef enum int {BANK_WRITE, BANK_READ, LOOKUP, SCRUB_READ, WRITE_BACK, PORT_WRITE} kind_t;
  localparam int KINDS = 6;
  localparam string KIND_NAME [KINDS] = '{"bank write", "bank read", "table lookup", "scrub read",
                                          "scrub write-back", "port table write"};

  // Self-test accesses: a reset at eight of the offsets, against a read and a write
  // of every step that has them, a few accesses into the step.
  localparam int STEPS = 6;
  localparam int TEST_OFFSETS = 8;
  localparam int TEST_OFFSET_INDEX [TEST_OFFSETS] = '{0, 5, 11, 17, 22, 28, 34, 39};
  localparam int TEST_TIMEOUT = 6000;
  localparam int TEST_SKIP = 63;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [CL_WORDS-1:0]          cl_valid = '0;
  logic [CL_WORDS*CL_WIDTH-1:0] cl_data = '0;
  logic                         cl_first = 1'b0;
  logic [VX_WORDS-1:0]          vx_valid = '0;
  logic [VX_WORDS*VX_WIDTH-1:0] vx_data = '0;
  logic                         vx_first = 1'b0;

  logic res_valid;
  logic [RES_W-1:0] res_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  reg_host host (.cfg_clk(cfg_clk));

  tof3_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  (cl_valid),
    .cl_data   (cl_data),
    .cl_first  (cl_first),
    .vx_valid  (vx_valid),
    .vx_data   (vx_data),
    .vx_first  (vx_first),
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

  // SECDED code as the interface gives it, checked against the RTL encoder below
  function automatic logic [63:0] encode(input logic [ECC_DATA_W-1:0] data);
    logic [63:0] code = '0;
    int index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) code[position] = data[index++];
    end
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 64; position++) begin
        if (((position >> k) & 1) && ((position & (position - 1)) != 0)) code[1 << k] ^= code[position];
      end
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  logic [ECC_DATA_W-1:0] encoder_data = '0;
  logic [63:0] encoder_code;

  secded_encode u_encode_reference (
    .data(encoder_data),
    .code(encoder_code)
  );

  function automatic logic [ECC_DATA_W-1:0] random_geometry();
    return {5'd0, 14'($urandom), 14'($urandom), 24'($urandom)};
  endfunction

  // Expected table words. A word written or corrected near a reset may hold
  // either of two values, the second in alternative[] while maybe[] is set. An
  // injected error word stays possible until a scrub has corrected it.
  logic [63:0] expected [N_LANES][TABLE_DEPTH];
  logic [63:0] alternative [N_LANES][TABLE_DEPTH];
  bit          maybe [N_LANES][TABLE_DEPTH];
  bit          error_word [N_LANES][TABLE_DEPTH];
  logic [63:0] image [N_LANES][TABLE_DEPTH];

  event load_tables;
  event copy_tables;

  // lane views by hierarchical name
  wire [N_LANES-1:0] bank_write_now;
  wire [N_LANES-1:0] bank_read_now;
  wire [N_LANES-1:0] lookup_now;
  wire [N_LANES-1:0] scrub_read_now;
  wire [N_LANES-1:0] write_back_now;
  wire [N_LANES-1:0] port_write_now;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane_view
    assign bank_write_now[l] = dut.g_lane[l].u_lane_mem.bank_write;
    assign bank_read_now[l] = dut.g_lane[l].u_lane_mem.bank_read_enable;
    assign lookup_now[l] = dut.g_lane[l].u_lane_mem.lookup_now;
    assign scrub_read_now[l] = dut.g_lane[l].u_lane_mem.scrub_read_now;
    assign write_back_now[l] = dut.g_lane[l].u_lane_mem.writeback_now;
    assign port_write_now[l] = dut.g_lane[l].u_lane_mem.access_write;

    always @(load_tables) begin
      for (int address = 0; address < TABLE_DEPTH; address++)
        dut.g_lane[l].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = expected[l][address];
    end

    always @(copy_tables) begin
      for (int address = 0; address < TABLE_DEPTH; address++)
        image[l][address] = dut.g_lane[l].u_lane_mem.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    end
  end

  // accesses that the self-test controller forms in this cycle
  wire       test_read_now = dut.u_mbist.test_select & dut.u_mbist.march_read;
  wire       test_write_now = dut.u_mbist.test_select & dut.u_mbist.march_write;
  wire [2:0] test_step = dut.u_mbist.step;

  function automatic bit kind_now(input kind_t kind, input int lane);
    case (kind)
      BANK_WRITE: return bank_write_now[lane] === 1'b1;
      BANK_READ:  return bank_read_now[lane] === 1'b1;
      LOOKUP:     return lookup_now[lane] === 1'b1;
      SCRUB_READ: return scrub_read_now[lane] === 1'b1;
      WRITE_BACK: return write_back_now[lane] === 1'b1;
      default:    return port_write_now[lane] === 1'b1;
    endcase
  endfunction

  // cluster and vertex traffic, changed at the falling edge
  int cycle = 0;
  bit traffic = 1'b0;

  always @(negedge clk) begin
    cycle++;
    cl_first = traffic && (cycle % 3 == 0);
    vx_first = traffic && (cycle % 3 == 1);
    for (int word = 0; word < CL_WORDS; word++) begin
      cl_valid[word] = traffic && ($urandom_range(3) != 0);
      cl_data[CL_WIDTH*word +: CL_WIDTH] = {11'd0, 14'($urandom), 14'($urandom), 9'($urandom), 16'($urandom)};
    end
    for (int word = 0; word < VX_WORDS; word++) begin
      vx_valid[word] = traffic && ($urandom_range(1) != 0);
      vx_data[VX_WIDTH*word +: VX_WIDTH] = {4'd0, 14'($urandom), 14'($urandom)};
    end
  end

  int errors = 0;
  int mismatches = 0;
  int compared = 0;
  int resets [KINDS][2];
  int taken [KINDS];
  int rejected = 0;
  int kept [KINDS];
  int missed [KINDS];
  int test_resets [STEPS][2][2];
  int test_missed = 0;
  int test_words [3];
  int test_status_wrong = 0;
  int test_total = 0;

  task automatic compare_tables(input string label);
    int shown = 0;
    ->copy_tables;
    #0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int address = 0; address < TABLE_DEPTH; address++) begin
        logic [63:0] word = image[lane][address];
        compared++;
        if (word === expected[lane][address] || (maybe[lane][address] && word === alternative[lane][address])) begin
          if (maybe[lane][address] && !(error_word[lane][address] && word === alternative[lane][address])) begin
            expected[lane][address] = word;
            maybe[lane][address] = 1'b0;
          end
        end else begin
          // Each wrong word is reported once and then expected as it stands.
          mismatches++;
          if (shown++ < 4)
            $display("%s: lane %0d table word %0d holds %016h, expected %016h%s", label, lane, address, word,
                     expected[lane][address],
                     maybe[lane][address] ? $sformatf(" or %016h", alternative[lane][address]) : "");
          expected[lane][address] = word;
          maybe[lane][address] = 1'b0;
        end
      end
    end
  endtask

  // After a reset in a self-test every table word holds its old value, B or ~B.
  task automatic compare_test_tables(input string label);
    int shown = 0;
    ->copy_tables;
    #0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int address = 0; address < TABLE_DEPTH; address++) begin
        logic [63:0] word = image[lane][address];
        compared++;
        if (word === BACKGROUND) begin
          test_words[1]++;
        end else if (word === BACKGROUND_INVERSE) begin
          test_words[2]++;
        end else if (word === expected[lane][address] || (maybe[lane][address] && word === alternative[lane][address])) begin
          test_words[0]++;
        end else begin
          mismatches++;
          if (shown++ < 4)
            $display("%s: lane %0d table word %0d holds %016h, expected %016h, B or ~B", label, lane, address, word,
                     expected[lane][address]);
        end
        expected[lane][address] = word;
        maybe[lane][address] = 1'b0;
        error_word[lane][address] = 1'b0;
      end
    end
  endtask

  task automatic stage_table(input int lane, input int address, input logic [63:0] data);
    host.write(ADDR_TBL_SEL, 32'(lane));
    host.write(ADDR_TBL_ADDR, 32'(address));
    host.write(ADDR_TBL_DATA0, data[31:0]);
    host.write(ADDR_TBL_DATA1, data[63:32]);
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(CLK_PERIOD / 8);
    rst_n = 1'b1;
  endtask

  // One reset placed against one access, which its flops take at one edge and
  // the macro makes at the next, the access edge.
  task automatic reset_against(input kind_t kind, input int lane, input int offset_index, input bit after);
    realtime offset = (offset_index + 0.5) * CLK_PERIOD / OFFSETS;
    string label = $sformatf("%s, lane %0d, %.3f ns %s the access edge", KIND_NAME[kind], lane,
                             after ? offset : CLK_PERIOD - offset, after ? "after" : "before");
    int waited = 0;
    int address = 0;
    logic [ECC_DATA_W-1:0] data;

    // the run and scrub enables and D = 5, which every reset clears
    traffic = 1'b1;
    host.write(ADDR_OFFSET, 32'd5);

    // A single-bit error ahead of the scrub address gives a write-back.
    if (kind == WRITE_BACK) begin
      address = $urandom_range(40, 20);
      alternative[lane][address] = expected[lane][address] ^ (64'd1 << $urandom_range(63));
      maybe[lane][address] = 1'b1;
      error_word[lane][address] = 1'b1;
      stage_table(lane, address, alternative[lane][address]);
      host.write(ADDR_TBL_CMD, 32'd2);
    end
    host.write(ADDR_CTRL, 32'd3);

    if (kind == PORT_WRITE) begin
      address = $urandom_range(TABLE_DEPTH - 1);
      data = random_geometry();
      alternative[lane][address] = encode(data);
      maybe[lane][address] = 1'b1;
      error_word[lane][address] = 1'b0;
      stage_table(lane, address, {7'd0, data});
      fork
        host.write(ADDR_TBL_CMD, 32'd1);
      join_none
    end

    while (waited < TRIGGER_TIMEOUT) begin
      @(negedge clk);
      if (kind_now(kind, lane)) break;
      waited++;
    end
    if (waited == TRIGGER_TIMEOUT) begin
      $display("%s: access never seen", label);
      missed[kind]++;
      errors++;
    end

    @(posedge clk);
    #(after ? CLK_PERIOD + offset : offset);
    rst_n = 1'b0;
    traffic = 1'b0;
    resets[kind][after]++;
    repeat (RESET_CYCLES) @(posedge clk);
    compare_tables(label);
    if (kind == PORT_WRITE || kind == WRITE_BACK) begin
      if (image[lane][address] === alternative[lane][address]) taken[kind]++;
      else kept[kind]++;
    end

    // A command cut short by the reset is performed again once the core is out
    // of reset, and then rejected, because the staging was forgotten.
    release_reset();
    wait fork;
    if (kind == PORT_WRITE) begin
      logic [31:0] status;
      host.read(ADDR_STATUS, status);
      if (status[5]) rejected++;
      host.write(ADDR_STATUS, 32'hFF);
    end
  endtask

  // One reset placed against one self-test access, as against the traffic's.
  task automatic reset_in_test(input int step, input bit write, input int offset_index, input bit after);
    realtime offset = (offset_index + 0.5) * CLK_PERIOD / OFFSETS;
    string label = $sformatf("self-test %s in step %0d, %.3f ns %s the access edge", write ? "write" : "read", step,
                             after ? offset : CLK_PERIOD - offset, after ? "after" : "before");
    int waited = 0;
    int skip = $urandom_range(TEST_SKIP);
    logic [31:0] status;
    logic [31:0] fail;

    host.write(ADDR_BIST_CMD, 32'h4D425401);
    while (waited < TEST_TIMEOUT) begin
      @(negedge clk);
      if (test_step == 3'(step) && (write ? test_write_now : test_read_now) === 1'b1) begin
        if (skip == 0) break;
        skip--;
      end
      waited++;
    end
    if (waited == TEST_TIMEOUT) begin
      $display("%s: access never seen", label);
      test_missed++;
      errors++;
    end

    @(posedge clk);
    #(after ? CLK_PERIOD + offset : offset);
    rst_n = 1'b0;
    test_resets[step][write][after]++;
    test_total++;
    repeat (RESET_CYCLES) @(posedge clk);
    compare_test_tables(label);
    release_reset();

    // The reset ends the test and clears its results.
    host.read(ADDR_BIST_STATUS, status);
    host.read(ADDR_BIST_FAIL, fail);
    if (status !== 32'd0 || fail !== 32'd0) begin
      $display("%s: BIST_STATUS %08h and BIST_FAIL %08h after the reset", label, status, fail);
      test_status_wrong++;
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // the bench code against the RTL encoder
    for (int trial = 0; trial < 64; trial++) begin
      encoder_data = (trial < 57) ? ECC_DATA_W'(1) << trial : {$urandom, $urandom};
      #1ps;
      if (encode(encoder_data) !== encoder_code) begin
        $display("bench SECDED code %016h, RTL %016h for %015h", encode(encoder_data), encoder_code, encoder_data);
        errors++;
      end
    end

    // tables loaded through the model's array
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int address = 0; address < TABLE_DEPTH; address++) begin
        expected[lane][address] = encode(random_geometry());
        maybe[lane][address] = 1'b0;
        error_word[lane][address] = 1'b0;
      end
    end
    ->load_tables;
    #1ps;

    #(CFG_PERIOD * 4);
    cfg_rst_n = 1'b1;
    release_reset();
    repeat (4) @(posedge cfg_clk);

    for (int offset_index = 0; offset_index < OFFSETS; offset_index++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int after = 0; after < 2; after++) begin
          reset_against(kind_t'(kind), (offset_index + kind) % N_LANES, offset_index, after);
        end
      end
    end

    // resets placed
    for (int kind = 0; kind < KINDS; kind++) begin
      automatic string name = KIND_NAME[kind];
      while (name.len() < 16) name = {name, " "};
      $display("reset against %s %0d before and %0d after the access edge, %0d accesses not seen",
               name, resets[kind][0], resets[kind][1], missed[kind]);
    end
    $display("tables after the reset: %0d of %0d port table writes in effect, %0d of %0d error words corrected",
             taken[PORT_WRITE], taken[PORT_WRITE] + kept[PORT_WRITE], kept[WRITE_BACK],
             taken[WRITE_BACK] + kept[WRITE_BACK]);
    $display("port table commands cut short by the reset: %0d of %0d reported rejected in STATUS[5]",
             rejected, resets[PORT_WRITE][0] + resets[PORT_WRITE][1]);
    $display("reset offsets: %0d across the %.3f ns period, %.3f to %.3f ns from the edge", OFFSETS, CLK_PERIOD,
             0.5 * CLK_PERIOD / OFFSETS, (OFFSETS - 0.5) * CLK_PERIOD / OFFSETS);

    // resets against the self-test's reads and writes in every step
    for (int step = 0; step < STEPS; step++) begin
      for (int write = 0; write < 2; write++) begin
        if ((step == 0 && !write) || (step == STEPS - 1 && write)) continue;
        for (int index = 0; index < TEST_OFFSETS; index++) begin
          for (int after = 0; after < 2; after++) begin
            reset_in_test(step, write, TEST_OFFSET_INDEX[index], after);
          end
        end
      end
    end
    for (int step = 0; step < STEPS; step++) begin
      $display("reset against self-test step %0d: reads %0d before and %0d after, writes %0d before and %0d after the access edge",
               step, test_resets[step][0][0], test_resets[step][0][1], test_resets[step][1][0], test_resets[step][1][1]);
    end
    $display("reset in self-tests: %0d accesses not seen, %0d tests not cleared; table words then old %0d, B %0d, ~B %0d",
             test_missed, test_status_wrong, test_words[0], test_words[1], test_words[2]);

    // read back of a few words through the port
    repeat (4) @(posedge cfg_clk);
    begin
      automatic int checked = 0;
      automatic int wrong = 0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        for (int trial = 0; trial < 6; trial++) begin
          automatic int address = (trial < 3) ? trial * 255 : $urandom_range(TABLE_DEPTH - 1);
          logic [31:0] low;
          logic [31:0] high;
          host.write(ADDR_TBL_SEL, 32'(lane));
          host.write(ADDR_TBL_ADDR, 32'(address));
          host.write(ADDR_TBL_CMD, 32'd4);
          host.read(ADDR_TBL_RDATA0, low);
          host.read(ADDR_TBL_RDATA1, high);
          checked++;
          if ({high, low} !== expected[lane][address]) begin
            $display("read back: lane %0d word %0d reads %016h, expected %016h", lane, address, {high, low},
                     expected[lane][address]);
            wrong++;
          end
        end
      end
      $display("read back through the register port: %0d words, %0d wrong", checked, wrong);
      errors += wrong;
    end

    // pins of every macro
    if (sram_pin_pkg::names.size() != MACROS) begin
      $display("pins: %0d SRAM macros found, expected %0d", sram_pin_pkg::names.size(), MACROS);
      errors++;
    end
    foreach (sram_pin_pkg::names[id]) begin
      $display("pins %s: %0d accesses (%0d writes), %0d input changes, %0d outside %.3f ns after A_CLK, %0d edges with enables misused",
               sram_pin_pkg::names[id], sram_pin_pkg::accesses[id], sram_pin_pkg::writes[id],
               sram_pin_pkg::changes[id], sram_pin_pkg::outside[id], sram_pin_pkg::WINDOW,
               sram_pin_pkg::misused[id]);
      if (sram_pin_pkg::accesses[id] == 0) errors++;
    end
    errors += sram_pin_pkg::total_outside() + sram_pin_pkg::total_misused();
    $display("tables: %0d words compared after the resets, %0d mismatches", compared, mismatches);
    errors += mismatches + host.timeouts;

    if (errors != 0) begin
      $display("SRAM RESET FAIL (%0d errors)", errors);
      $fatal(1, "SRAM reset check failed");
    end
    $display("SRAM RESET PASS (%0d resets in traffic, %0d in self-tests)", OFFSETS * KINDS * 2, test_total);
    $finish;
  end

endmodule
