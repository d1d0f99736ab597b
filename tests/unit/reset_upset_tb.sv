// Upsets in the voted reset synchronizers of tof3_top
module reset_upset_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;

  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_WEIGHTS = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_THR_CHI2 = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_THR_DT = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_OFFSET = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_STATUS = 8'h06;

  // registers checked, their values as loaded and after a core reset
  localparam int CHECKED = 6;
  localparam logic [REG_ADDR_W-1:0] CHECKED_ADDR [CHECKED] = '{ADDR_CTRL, ADDR_WEIGHTS, ADDR_THR_CHI2,
                                                              ADDR_THR_DT, ADDR_OFFSET, ADDR_STATUS};
  localparam string CHECKED_NAME [CHECKED] = '{"CTRL", "WEIGHTS", "THR_CHI2", "THR_DT", "OFFSET", "STATUS"};
  localparam logic [31:0] LOADED [CHECKED] = '{32'h0000_0001, 32'h0007_3C5B, 32'h0000_1234,
                                               32'h0000_0567, 32'h0000_002A, 32'h0000_0010};
  localparam logic [31:0] CLEARED [CHECKED] = '{32'h0000_0000, 32'h0000_0101, 32'h0000_FFFF,
                                                32'h0000_1FFF, 32'h0000_00A0, 32'h0000_0000};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;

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
    .test_mode (test_mode),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // voted outputs and copy outputs
  wire core_voted = dut.u_core_reset.rst_n_sync;
  wire cfg_voted = dut.u_cfg_reset.rst_n_sync;
  wire [2:0] core_released = dut.u_core_reset.released;
  wire [2:0] cfg_released = dut.u_cfg_reset.released;

  int core_falls = 0;
  int cfg_falls = 0;
  int core_low_cycles = 0;
  logic [2:0] core_copies_low = '0;
  logic [2:0] cfg_copies_low = '0;
  bit watching = 1'b0;

  always @(negedge core_voted) if (watching) core_falls++;
  always @(negedge cfg_voted) if (watching) cfg_falls++;

  always @(negedge clk) begin
    if (watching) begin
      core_copies_low |= ~core_released;
      if (!core_voted) core_low_cycles++;
    end
  end

  always @(negedge cfg_clk) if (watching) cfg_copies_low |= ~cfg_released;

  // Fault run: +stuck_copy0 holds the first stage of the core's copy 0 at 1 from the
  // start, as the sign-off mutant of that flop does. A stuck flop cannot be struck, so the
  // upsets leave it alone, and the vote still hides it at the outputs.
  bit stuck_copy0;
  initial begin
    stuck_copy0 = $test$plusargs("stuck_copy0");
    if (stuck_copy0) force dut.u_core_reset.g_copy[0].u_sync.stage1 = 1'b1;
  end

  // Flop f of copy c is bit 2c+f of a mask, f = 0 for the first stage and 1 for
  // the output flop.
  task automatic hold_flops(input bit cfg_unit, input logic [5:0] mask, input bit on);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (mask[bit_index]) begin
        case ({cfg_unit, 3'(bit_index)})
          4'd0: if (stuck_copy0) ;
                else if (on) force dut.u_core_reset.g_copy[0].u_sync.stage1 = 1'b0;
                else release dut.u_core_reset.g_copy[0].u_sync.stage1;
          4'd1: if (on) force dut.u_core_reset.g_copy[0].u_sync.q = 1'b0;
                else release dut.u_core_reset.g_copy[0].u_sync.q;
          4'd2: if (on) force dut.u_core_reset.g_copy[1].u_sync.stage1 = 1'b0;
                else release dut.u_core_reset.g_copy[1].u_sync.stage1;
          4'd3: if (on) force dut.u_core_reset.g_copy[1].u_sync.q = 1'b0;
                else release dut.u_core_reset.g_copy[1].u_sync.q;
          4'd4: if (on) force dut.u_core_reset.g_copy[2].u_sync.stage1 = 1'b0;
                else release dut.u_core_reset.g_copy[2].u_sync.stage1;
          4'd5: if (on) force dut.u_core_reset.g_copy[2].u_sync.q = 1'b0;
                else release dut.u_core_reset.g_copy[2].u_sync.q;
          4'd8: if (on) force dut.u_cfg_reset.g_copy[0].u_sync.stage1 = 1'b0;
                else release dut.u_cfg_reset.g_copy[0].u_sync.stage1;
          4'd9: if (on) force dut.u_cfg_reset.g_copy[0].u_sync.q = 1'b0;
                else release dut.u_cfg_reset.g_copy[0].u_sync.q;
          4'd10: if (on) force dut.u_cfg_reset.g_copy[1].u_sync.stage1 = 1'b0;
                 else release dut.u_cfg_reset.g_copy[1].u_sync.stage1;
          4'd11: if (on) force dut.u_cfg_reset.g_copy[1].u_sync.q = 1'b0;
                 else release dut.u_cfg_reset.g_copy[1].u_sync.q;
          4'd12: if (on) force dut.u_cfg_reset.g_copy[2].u_sync.stage1 = 1'b0;
                 else release dut.u_cfg_reset.g_copy[2].u_sync.stage1;
          default: if (on) force dut.u_cfg_reset.g_copy[2].u_sync.q = 1'b0;
                   else release dut.u_cfg_reset.g_copy[2].u_sync.q;
        endcase
      end
    end
  endtask

  // An upset clears the flops after a clock edge. Released variables keep the
  // forced 0 until the next edge loads them again, as a struck flop would. A
  // held upset keeps them at 0 across one edge as well, for one whole period.
  task automatic upset(input bit cfg_unit, input logic [5:0] mask, input bit held);
    realtime period = cfg_unit ? CFG_PERIOD : CLK_PERIOD;
    if (cfg_unit) @(posedge cfg_clk);
    else @(posedge clk);
    #(period / 4);
    hold_flops(cfg_unit, mask, 1'b1);
    #(held ? period : period / 4);
    hold_flops(cfg_unit, mask, 1'b0);
  endtask

  int errors = 0;

  task automatic load_registers();
    host.write(ADDR_WEIGHTS, LOADED[1]);
    host.write(ADDR_THR_CHI2, LOADED[2]);
    host.write(ADDR_THR_DT, LOADED[3]);
    host.write(ADDR_OFFSET, LOADED[4]);
    // a rejected OFFSET sets sticky STATUS[4] and keeps D
    host.write(ADDR_OFFSET, 32'h0000_00FF);
    host.write(ADDR_CTRL, LOADED[0]);
  endtask

  task automatic check_registers(input string label, input bit cleared, output int wrong);
    logic [31:0] value;
    wrong = 0;
    for (int index = 0; index < CHECKED; index++) begin
      logic [31:0] expected = cleared ? CLEARED[index] : LOADED[index];
      host.read(CHECKED_ADDR[index], value);
      if (value !== expected) begin
        $display("%s: %s reads 0x%08h, expected 0x%08h", label, CHECKED_NAME[index], value, expected);
        wrong++;
      end
    end
    errors += wrong;
  endtask

  task automatic check_loaded(input string label);
    int wrong;
    check_registers(label, 1'b0, wrong);
  endtask

  function automatic string flop_list(input logic [5:0] mask);
    string text = "";
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if (mask[bit_index]) begin
        if (text != "") text = {text, " + "};
        text = {text, $sformatf("copy %0d %s", bit_index / 2, bit_index % 2 ? "q" : "stage1")};
      end
    end
    return text;
  endfunction

  // one upset case and its expected outcome
  typedef struct {
    bit         cfg_unit;
    logic [5:0] mask;
    bit         held;
    bit         resets;
  } upset_case_t;

  upset_case_t cases [$];

  initial begin
    for (int held = 0; held < 2; held++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) cases.push_back('{1'b0, 6'(1 << bit_index), held, 1'b0});
      for (int copy = 0; copy < 3; copy++) cases.push_back('{1'b0, 6'(3 << (2 * copy)), held, 1'b0});
      for (int flop = 0; flop < 2; flop++) begin
        cases.push_back('{1'b0, 6'((1 << flop) | (1 << (flop + 2))), held, 1'b1});
        cases.push_back('{1'b0, 6'((1 << flop) | (1 << (flop + 4))), held, 1'b1});
        cases.push_back('{1'b0, 6'((1 << (flop + 2)) | (1 << (flop + 4))), held, 1'b1});
      end
      for (int bit_index = 0; bit_index < 6; bit_index++) cases.push_back('{1'b1, 6'(1 << bit_index), held, 1'b0});
      for (int copy = 0; copy < 3; copy++) cases.push_back('{1'b1, 6'(3 << (2 * copy)), held, 1'b0});
    end
  end

  initial begin
    automatic int limit_seen = 0;
    automatic int limit_cases = 0;
    $timeformat(-9, 3, " ns", 12);

    // reset and load
    #(CFG_PERIOD * 4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);
    load_registers();
    check_loaded("after loading");

    // upsets
    foreach (cases[index]) begin
      automatic string label = $sformatf("%s%s %s", cases[index].held ? "held " : "",
                                         cases[index].cfg_unit ? "cfg" : "core", flop_list(cases[index].mask));
      automatic logic [2:0] copies = '0;
      string column;
      logic [2:0] copies_low;
      int falls;
      int wrong;
      bit outcome_wrong;
      for (int copy = 0; copy < 3; copy++) copies[copy] = |cases[index].mask[2 * copy +: 2];

      core_falls = 0;
      cfg_falls = 0;
      core_low_cycles = 0;
      core_copies_low = '0;
      cfg_copies_low = '0;
      watching = 1'b1;
      upset(cases[index].cfg_unit, cases[index].mask, cases[index].held);
      repeat (6) @(posedge cfg_clk);
      watching = 1'b0;

      falls = cases[index].cfg_unit ? cfg_falls : core_falls;
      copies_low = cases[index].cfg_unit ? cfg_copies_low : core_copies_low;
      if (copies_low !== copies) begin
        $display("%s: copy outputs seen low %03b, upset copies %03b (upset not applied)", label,
                 copies_low, copies);
        errors++;
      end
      outcome_wrong = cases[index].resets ? (falls == 0) : (core_falls + cfg_falls != 0);
      if (outcome_wrong) errors++;
      column = label;
      while (column.len() < 41) column = {column, " "};
      $display("%s voted output fell %0d times (core low %0d cycles), expected %s%s", column, falls,
               core_low_cycles, cases[index].resets ? "a reset" : "none", outcome_wrong ? ", WRONG" : "");
      // Registers found cleared are loaded again, so the next case starts clean.
      check_registers(label, cases[index].resets, wrong);
      if (cases[index].resets) begin
        limit_cases++;
        if (falls != 0) limit_seen++;
      end
      if (cases[index].resets || wrong != 0) begin
        load_registers();
        check_loaded("reloaded");
      end
    end
    $display("two-copy upsets: %0d of %0d reset the core, the limit of a three-copy vote", limit_seen, limit_cases);

    // In test mode the reset tree follows the pin, whatever the copies hold.
    begin
      automatic int wrong = 0;
      @(negedge clk);
      test_mode = 1'b1;
      hold_flops(1'b0, 6'b111111, 1'b1);
      hold_flops(1'b1, 6'b111111, 1'b1);
      repeat (3) @(posedge cfg_clk);
      #1ns;
      if (core_voted !== 1'b1 || cfg_voted !== 1'b1) wrong++;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #1ps;
      if (core_voted !== 1'b0 || cfg_voted !== 1'b0) wrong++;
      #(CLK_PERIOD * 2.3);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      #1ps;
      if (core_voted !== 1'b1 || cfg_voted !== 1'b1) wrong++;
      hold_flops(1'b0, 6'b111111, 1'b0);
      hold_flops(1'b1, 6'b111111, 1'b0);
      $display("test mode: voted outputs follow the pins with every copy held at 0%s", wrong ? ", WRONG" : "");
      errors += wrong;
    end

    // Back in function mode the released core leaves reset at the second edge.
    begin
      automatic int edges = 0;
      int wrong;
      @(negedge clk);
      test_mode = 1'b0;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #(CLK_PERIOD * 3);
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      while (core_voted !== 1'b1 && edges < 10) begin
        @(posedge clk);
        edges++;
        #1ps;
      end
      $display("function mode: core out of reset at the %0d. clk edge after release", edges);
      if (edges != 2) errors++;
      repeat (6) @(posedge cfg_clk);
      check_registers("after the final reset", 1'b1, wrong);
    end

    errors += host.timeouts;
    if (errors != 0) begin
      $display("RESET UPSET FAIL (%0d errors, %0d cases)", errors, cases.size());
      $fatal(1, "reset upset check failed");
    end
    $display("RESET UPSET PASS (%0d cases)", cases.size());
    $finish;
  end

endmodule
