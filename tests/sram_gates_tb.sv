// SRAM capture gates of the top netlist stuck at 0 or 1, through the self-test at the pins
module sram_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tof_pkg::*;

  localparam realtime CLK_PERIOD = 8.316ns;
  localparam realtime CFG_PERIOD = 50ns;
  localparam int POLL_LIMIT = 400;
  localparam int GATES = 2 * N_LANES;

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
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

  localparam logic [31:0] KEY = 32'h4D425401;
  localparam logic [31:0] ID_VALUE = {24'h544F46, 4'd2, 4'(N_LANES)};
  localparam logic [31:0] STATUS_PASS = 32'h0000_0006;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [2:0] CMD_WRITE = 3'd1;
  localparam logic [2:0] CMD_RAW = 3'd2;
  localparam logic [2:0] CMD_READ = 3'd4;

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

  // Fault choice. +gate counts bank of lane 0 to 2, then table of lane 0 to 2. +force_at
  // moves the force to another cell or drops it (none), which only the bad-input runs use.
  int  gate = -1;
  int  stuck = 0;
  int  force_at = -1;
  int  seed = 0;
  bit  drawn = 1'b0;
  string case_name = "fault-free";
  string trace_file = "";

  function automatic string gate_name(int g);
    return $sformatf("g_lane[%0d].u_lane_mem.u_%s_q_gate.u_cell", g % N_LANES, (g < N_LANES) ? "bank" : "table");
  endfunction

  initial begin
    string text;
    if ($value$plusargs("gate=%d", gate)) begin
      void'($value$plusargs("stuck=%d", stuck));
      case_name = $sformatf("%s stuck at %0d", gate_name(gate), stuck);
      force_at = gate;
    end
    if ($value$plusargs("force_at=%s", text)) force_at = (text == "none") ? -1 : text.atoi();
    void'($value$plusargs("trace=%s", trace_file));
  end

  // The runs of one build differ only in their plusargs, so the netlist's two-state power-up
  // state is drawn again here from +seed.
`ifdef POWER_UP_DRAW
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      `POWER_UP_DRAW(seed);
      drawn = 1'b1;
    end
  end
`endif

  // The netlist names its instances with escaped identifiers, which end at a space.
  task automatic force_enable(input int g, input bit value);
    case (g)
      0: if (value) force dut.\g_lane[0].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[0].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b0;
      1: if (value) force dut.\g_lane[1].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[1].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b0;
      2: if (value) force dut.\g_lane[2].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[2].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE = 1'b0;
      3: if (value) force dut.\g_lane[0].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[0].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b0;
      4: if (value) force dut.\g_lane[1].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[1].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b0;
      5: if (value) force dut.\g_lane[2].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b1;
         else force dut.\g_lane[2].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE = 1'b0;
      default: ;
    endcase
  endtask

  // The force acts on the cell model's own copy of its enable, so the enable net's other loads
  // keep their values. Each gate's enable is watched at the cell and at its pin.
  wire [GATES-1:0] cell_enable = {
    dut.\g_lane[2].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE,
    dut.\g_lane[1].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE,
    dut.\g_lane[0].u_lane_mem.u_table_q_gate.u_cell .delayed_GATE,
    dut.\g_lane[2].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE,
    dut.\g_lane[1].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE,
    dut.\g_lane[0].u_lane_mem.u_bank_q_gate.u_cell .delayed_GATE
  };
  wire [GATES-1:0] pin_enable = {
    dut.\g_lane[2].u_lane_mem.u_table_q_gate.u_cell .GATE,
    dut.\g_lane[1].u_lane_mem.u_table_q_gate.u_cell .GATE,
    dut.\g_lane[0].u_lane_mem.u_table_q_gate.u_cell .GATE,
    dut.\g_lane[2].u_lane_mem.u_bank_q_gate.u_cell .GATE,
    dut.\g_lane[1].u_lane_mem.u_bank_q_gate.u_cell .GATE,
    dut.\g_lane[0].u_lane_mem.u_bank_q_gate.u_cell .GATE
  };
  wire [GATES-1:0] gated_clk = {
    dut.\g_lane[2].u_lane_mem.u_table_q_gate.u_cell .GCLK,
    dut.\g_lane[1].u_lane_mem.u_table_q_gate.u_cell .GCLK,
    dut.\g_lane[0].u_lane_mem.u_table_q_gate.u_cell .GCLK,
    dut.\g_lane[2].u_lane_mem.u_bank_q_gate.u_cell .GCLK,
    dut.\g_lane[1].u_lane_mem.u_bank_q_gate.u_cell .GCLK,
    dut.\g_lane[0].u_lane_mem.u_bank_q_gate.u_cell .GCLK
  };

  // low byte of lane 0's capture registers, to show the power-up draw
  wire [7:0] bank_q_low = {
    dut.\g_lane[0].u_lane_mem.bank_q[7] , dut.\g_lane[0].u_lane_mem.bank_q[6] ,
    dut.\g_lane[0].u_lane_mem.bank_q[5] , dut.\g_lane[0].u_lane_mem.bank_q[4] ,
    dut.\g_lane[0].u_lane_mem.bank_q[3] , dut.\g_lane[0].u_lane_mem.bank_q[2] ,
    dut.\g_lane[0].u_lane_mem.bank_q[1] , dut.\g_lane[0].u_lane_mem.bank_q[0]
  };
  wire [7:0] table_q_low = {
    dut.\g_lane[0].u_lane_mem.table_q[7] , dut.\g_lane[0].u_lane_mem.table_q[6] ,
    dut.\g_lane[0].u_lane_mem.table_q[5] , dut.\g_lane[0].u_lane_mem.table_q[4] ,
    dut.\g_lane[0].u_lane_mem.table_q[3] , dut.\g_lane[0].u_lane_mem.table_q[2] ,
    dut.\g_lane[0].u_lane_mem.table_q[1] , dut.\g_lane[0].u_lane_mem.table_q[0]
  };

  // witness counts, from the release of the core reset to the end of the run
  // The window opens and closes at a falling clk edge, so that it holds whole cycles.
  bit     counting = 1'b0;
  longint cycles = 0;
  longint cell_ones [GATES];
  longint cell_zeros [GATES];
  longint pin_ones [GATES];
  longint pulses [GATES];

  initial foreach (pulses[g]) begin
    cell_ones[g] = 0;
    cell_zeros[g] = 0;
    pin_ones[g] = 0;
    pulses[g] = 0;
  end

  always @(posedge clk) if (counting) cycles++;

  always @(negedge clk) begin
    if (counting) begin
      for (int g = 0; g < GATES; g++) begin
        if (cell_enable[g] === 1'b1) cell_ones[g]++;
        if (cell_enable[g] === 1'b0) cell_zeros[g]++;
        if (pin_enable[g] === 1'b1) pin_ones[g]++;
      end
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_pulse
    always @(posedge gated_clk[g]) if (counting) pulses[g]++;
  end

  // Every output pin at each falling edge of clk and cfg_clk, compared line by line between runs
  int     trace = 0;
  longint clk_lines = 0;
  longint cfg_lines = 0;
  longint checksum = 0;

  function automatic void mix(input logic [127:0] word);
    for (int part = 0; part < 4; part++) checksum = checksum * 1000003 ^ longint'(word[32*part +: 32]);
  endfunction

  always @(negedge clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "clk %0d %b %h %b", clk_lines, res_valid, res_data, scan_out);
      mix({res_valid, scan_out, res_data});
      clk_lines++;
    end
  end

  always @(negedge cfg_clk) begin
    if (trace != 0) begin
      $fdisplay(trace, "cfg_clk %0d %b %h", cfg_lines, host.reg_ack, host.reg_rdata);
      mix({host.reg_ack, host.reg_rdata});
      cfg_lines++;
    end
  end

  // register port
  int errors = 0;

  task automatic expect_read(input logic [REG_ADDR_W-1:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host.read(address, value);
    if (value !== expected) begin
      $display("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected);
      errors++;
    end
  endtask

  // One table word through the staging registers, then read back uncorrected.
  int table_errors = 0;

  task automatic load_and_read(input int lane, input int address, input logic [2:0] command,
                               input logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] stored;
    stored = (command == CMD_RAW) ? data : tof_ref_pkg::secded_encode(data[56:0]);
    host.write(ADDR_TBL_SEL, 32'(lane));
    host.write(ADDR_TBL_ADDR, 32'(address));
    host.write(ADDR_TBL_DATA0, data[31:0]);
    host.write(ADDR_TBL_DATA1, data[63:32]);
    host.write(ADDR_TBL_CMD, 32'(command));
    host.write(ADDR_TBL_CMD, 32'(CMD_READ));
    host.read(ADDR_TBL_RDATA0, low);
    host.read(ADDR_TBL_RDATA1, high);
    $display("table of lane %0d, address %0d: stored %016h by %s, read back %016h, %s", lane, address, stored,
             (command == CMD_RAW) ? "raw write" : "write", {high, low}, ({high, low} === stored) ? "equal" : "WRONG");
    if ({high, low} !== stored) table_errors++;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] fail;
    logic [31:0] expected_status;
    int polls;
    int failed_bits;
    bit witness;
    $timeformat(-9, 3, " ns", 12);

    if (trace_file != "") begin
      trace = $fopen(trace_file, "w");
      if (trace == 0) $fatal(1, "cannot write the trace %s", trace_file);
    end
    if (force_at >= 0) force_enable(force_at, stuck[0]);

    $display("case %s, seed %0d, force at %s", case_name, seed, (force_at >= 0) ? gate_name(force_at) : "none");
    #1;
    $display("power-up: lane 0 bank_q[7:0] %h, table_q[7:0] %h", bank_q_low, table_q_low);
    if (!drawn || $isunknown({bank_q_low, table_q_low})) begin
      $display("power-up state not drawn from a seed");
      errors++;
    end

    // reset
    #(CFG_PERIOD * 4);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    counting = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_BIST_STATUS, 32'd0, "after reset");

    // self-test, as software runs it
    host.write(ADDR_BIST_CMD, KEY);
    polls = 0;
    do begin
      host.read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < POLL_LIMIT);
    host.read(ADDR_BIST_STATUS, status);
    host.read(ADDR_BIST_FAIL, fail);
    $display("self-test: busy for %0d polls, BIST_STATUS %08h, BIST_FAIL %08h", polls, status, fail);
    if (polls == POLL_LIMIT) errors++;
    if (status === STATUS_PASS && fail === 32'd0) begin
      $display("self-test: pass");
    end else begin
      failed_bits = 0;
      for (int g = 0; g < GATES; g++) begin
        if (status[((g < N_LANES) ? 8 : 12) + g % N_LANES] === 1'b1) begin
          $display("self-test: %s of lane %0d failed", (g < N_LANES) ? "bank" : "table", g % N_LANES);
          failed_bits++;
        end
      end
      $display("self-test: done %b, pass %b, sequence error %b, %0d SRAMs failed; first failure %s of lane %0d, step %0d, address %0d",
               status[1], status[2], status[3], failed_bits, fail[14] ? "table" : "bank", fail[13:12], fail[19:16],
               fail[8:0]);
    end

    // tables loaded after the test, two words in two lanes
    load_and_read(0, 7, CMD_WRITE, 64'h0000_0042_1234_5678);
    load_and_read(2, 300, CMD_RAW, 64'hA5C3_0F96_7E81_1DB4);
    @(negedge clk);
    counting = 1'b0;
    repeat (4) @(negedge cfg_clk);

    if (host.timeouts != 0) begin
      $display("register port: %0d accesses without reg_ack", host.timeouts);
      errors += host.timeouts;
    end

    for (int g = 0; g < GATES; g++) begin
      $display("gate %s: enable at the cell 1 in %0d and 0 in %0d of %0d cycles, at its pin 1 in %0d; GCLK pulsed %0d times",
               gate_name(g), cell_ones[g], cell_zeros[g], cycles, pin_ones[g], pulses[g]);
    end

    // The witness that the force acted: the enable the cell sees held at the stuck value in
    // every cycle, and the gated clock pulsing in every cycle or never.
    if (gate >= 0) begin
      if (stuck != 0)
        witness = cell_ones[gate] == cycles && pulses[gate] == cycles;
      else
        witness = cell_zeros[gate] == cycles && pulses[gate] == 0;
      if (cycles == 0) witness = 1'b0;
      if (witness)
        $display("witness: %s held at %0d in all %0d cycles, GCLK pulsed %0d times", gate_name(gate), stuck, cycles,
                 pulses[gate]);
      else
        $display("witness MISSING: %s at %0d in %0d of %0d cycles, GCLK pulsed %0d times", gate_name(gate), stuck,
                 (stuck != 0) ? cell_ones[gate] : cell_zeros[gate], cycles, pulses[gate]);
    end

    if (trace != 0) begin
      $fclose(trace);
      trace = 0;
    end
    $display("trace: %0d clk and %0d cfg_clk cycles, checksum %016h", clk_lines, cfg_lines, checksum);

    // A stuck-at-0 fault is seen when the test names exactly its own lane and SRAM.
    if (gate < 0) begin
      if (errors == 0 && table_errors == 0 && status === STATUS_PASS && fail === 32'd0)
        $display("verdict: pass");
      else
        $display("verdict: FAIL (%0d errors, %0d table words wrong)", errors, table_errors);
    end else if (stuck == 0) begin
      expected_status = STATUS_DONE | (32'd1 << (((gate < N_LANES) ? 8 : 12) + gate % N_LANES));
      if (errors == 0 && status === expected_status && fail[31] === 1'b1 && fail[14] === (gate >= N_LANES)
          && fail[13:12] === 2'(gate % N_LANES))
        $display("verdict: seen");
      else
        $display("verdict: unseen (%0d errors, BIST_STATUS %08h, expected %08h, BIST_FAIL %08h)", errors, status,
                 expected_status, fail);
    end else begin
      $display("verdict: %s", (errors == 0) ? "traced" : $sformatf("FAIL (%0d errors)", errors));
    end
    $display("SRAM GATES RUN END");
    $finish;
  end

endmodule
