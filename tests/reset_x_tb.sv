// Control outputs known after reset, from an all-X start with idle inputs
module reset_x_tb;
  timeunit 1ns;
  timeprecision 10ps;
  import tof_pkg::*;

  // none, no_reset (resets never asserted) or stuck (resets never released)
  parameter string FAULT = "none";
  // Idle data inputs are 0, or X to show that nothing reads them while their valid is low.
  parameter bit DATA_X = 0;

  localparam time CLK_PERIOD = 8.316ns;
  localparam time CFG_PERIOD = 50ns;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int ACK_TIMEOUT = 100;

  // Every control output comes from a flop cleared by its domain's reset, so it must
  // be known from the first clk edge after release on.
  localparam int KNOWN_FROM = 0;

  localparam logic [REG_DATA_W-1:0] ID = {24'h544F46, 4'd2, 4'(N_LANES)};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;
  logic reg_req = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [CL_WORDS*CL_WIDTH-1:0] cl_data = DATA_X ? 'x : '0;
  logic [VX_WORDS*VX_WIDTH-1:0] vx_data = DATA_X ? 'x : '0;
  logic [REG_DATA_W-1:0] reg_wdata = DATA_X ? 'x : '0;

  logic res_valid;
  logic [RES_W-1:0] res_data;
  logic reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  tof3_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  ('0),
    .cl_data   (cl_data),
    .cl_first  (1'b0),
    .vx_valid  ('0),
    .vx_data   (vx_data),
    .vx_first  (1'b0),
    .res_valid (res_valid),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (1'b0),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // tile outputs, by hierarchical name because they are not ports of the macro
  wire [N_TILES-1:0] tile_valid = {dut.u_tile3.pr_valid, dut.u_tile2.pr_valid,
                                   dut.u_tile1.pr_valid, dut.u_tile0.pr_valid};
  wire [N_TILES*N_LANES-1:0] tile_hit = {dut.u_tile3.pr_hit, dut.u_tile2.pr_hit,
                                         dut.u_tile1.pr_hit, dut.u_tile0.pr_hit};
  wire [N_TILES*CHI2_W*N_LANES-1:0] tile_chi2 = {dut.u_tile3.pr_chi2, dut.u_tile2.pr_chi2,
                                                 dut.u_tile1.pr_chi2, dut.u_tile0.pr_chi2};
  wire [N_TILES*SLOT_W*N_LANES-1:0] tile_slot = {dut.u_tile3.pr_slot, dut.u_tile2.pr_slot,
                                                 dut.u_tile1.pr_slot, dut.u_tile0.pr_slot};
  wire [N_TILES*RESID_W*N_LANES-1:0] tile_resid = {dut.u_tile3.pr_resid, dut.u_tile2.pr_resid,
                                                   dut.u_tile1.pr_resid, dut.u_tile0.pr_resid};

  localparam int SIGNALS = 10;
  localparam int CONTROLS = 4;
  localparam string NAMES [SIGNALS] = '{"res_valid", "reg_ack", "tile pr_valid", "tile pr_hit",
                                        "res_data", "reg_rdata", "scan_out", "tile pr_chi2",
                                        "tile pr_slot", "tile pr_resid"};

  function automatic bit unknown(int signal);
    case (signal)
      0: return $isunknown(res_valid);
      1: return $isunknown(reg_ack);
      2: return $isunknown(tile_valid);
      3: return $isunknown(tile_hit);
      4: return $isunknown(res_data);
      5: return $isunknown(reg_rdata);
      6: return $isunknown(scan_out);
      7: return $isunknown(tile_chi2);
      8: return $isunknown(tile_slot);
      default: return $isunknown(tile_resid);
    endcase
  endfunction

  // Samples are taken at every falling clk edge. Cycle 0 is the first one after the
  // release, and cycles during the reset count negative.
  int sample = 0;
  int release_sample = 1 << 30;
  int last_unknown [SIGNALS];
  int late [SIGNALS];
  int errors = 0;

  initial foreach (last_unknown[signal]) last_unknown[signal] = -1;

  always @(negedge clk) begin
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown(signal)) begin
        last_unknown[signal] = sample;
        if (signal < CONTROLS && sample - release_sample >= KNOWN_FROM) begin
          if (late[signal] == 0)
            $display("%0t: %s unknown %0d cycles after release", $time, NAMES[signal],
                     sample - release_sample);
          late[signal]++;
        end
      end
    end
    sample++;
  end

  task automatic read_register(input logic [REG_ADDR_W-1:0] address, output logic [REG_DATA_W-1:0] data,
                               output bit acknowledged);
    int waited = 0;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    acknowledged = (reg_ack === 1'b1);
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    logic [REG_DATA_W-1:0] data;
    bit acknowledged;
    $timeformat(-9, 1, " ns", 0);

    // resets X for two clk edges, then asserted unless the fault says otherwise
    #(CLK_PERIOD * 2);
    rst_n = (FAULT == "no_reset");
    cfg_rst_n = (FAULT == "no_reset");
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);

    // release between edges of both clocks
    #(CFG_PERIOD / 5);
    if (FAULT != "stuck") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    release_sample = sample;
    $display("%0t: resets released (fault %s, idle data %s)", $time, FAULT, DATA_X ? "X" : "0");

    repeat (IDLE_CYCLES) @(negedge clk);

    // One read of ID shows that both resets really left the port and the core.
    read_register('0, data, acknowledged);
    if (!acknowledged) begin
      $display("ID read: no reg_ack within %0d cfg_clk cycles", ACK_TIMEOUT);
      errors++;
    end else if (data !== ID) begin
      $display("ID read: reg_rdata %h, expected %h", data, ID);
      errors++;
    end else begin
      $display("ID read: reg_rdata %h", data);
    end
    repeat (20) @(negedge clk);

    // summary
    for (int signal = 0; signal < SIGNALS; signal++) begin
      string kind = (signal < CONTROLS) ? "control" : "data";
      if (last_unknown[signal] == sample - 1)
        $display("%-14s %-7s unknown at the end", NAMES[signal], kind);
      else if (last_unknown[signal] < 0)
        $display("%-14s %-7s known from the start", NAMES[signal], kind);
      else
        $display("%-14s %-7s known from cycle %0d", NAMES[signal], kind,
                 last_unknown[signal] + 1 - release_sample);
      if (signal < CONTROLS && late[signal] != 0) begin
        $display("%-14s unknown in %0d samples from cycle %0d on", NAMES[signal], late[signal], KNOWN_FROM);
        errors++;
      end
    end
    if (errors != 0) begin
      $display("RESET X FAIL (%0d errors, %0d cycles after release)", errors, sample - release_sample);
      $fatal(1, "reset check failed");
    end
    $display("RESET X PASS (control outputs known from cycle %0d, %0d cycles after release)",
             KNOWN_FROM, sample - release_sample);
    $finish;
  end

endmodule

module reset_x_data_tb;
  reset_x_tb #(.DATA_X(1)) bench ();
endmodule

// bench variants that must fail
module reset_x_no_reset_tb;
  reset_x_tb #(.FAULT("no_reset")) bench ();
endmodule

module reset_x_stuck_tb;
  reset_x_tb #(.FAULT("stuck")) bench ();
endmodule
