// Host side of the register port, four-phase handshake on cfg_clk
interface reg_host
  import tof_pkg::*;
(
  input logic cfg_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACK_TIMEOUT = 200;

  logic                  reg_req = 1'b0;
  logic                  reg_we = 1'b0;
  logic [REG_ADDR_W-1:0] reg_addr = '0;
  logic [REG_DATA_W-1:0] reg_wdata = '0;
  logic                  reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;

  int timeouts = 0;

  // One access. A missing edge of reg_ack is counted and ends the access, so a
  // broken design shows as errors instead of a hung run.
  task automatic access(input bit write, input logic [REG_ADDR_W-1:0] address,
                        input logic [REG_DATA_W-1:0] data_in, output logic [REG_DATA_W-1:0] data_out);
    int waited = 0;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data_in;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("%t: no reg_ack for %s of 0x%02h", $realtime, write ? "write" : "read", address);
      timeouts++;
    end
    data_out = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("%t: reg_ack stuck high after 0x%02h", $realtime, address);
      timeouts++;
    end
  endtask

  task automatic write(input logic [REG_ADDR_W-1:0] address, input logic [REG_DATA_W-1:0] data);
    logic [REG_DATA_W-1:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read(input logic [REG_ADDR_W-1:0] address, output logic [REG_DATA_W-1:0] data);
    access(1'b0, address, '0, data);
  endtask

endinterface
