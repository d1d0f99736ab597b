// Pins of tof3_top, shared by the testbench module and its procedures
`timescale 1ns/1ps

interface tof_pins;
  logic         clk;
  logic         rst_n;
  logic [2:0]   cl_valid;
  logic [191:0] cl_data;
  logic         cl_first;
  logic [3:0]   vx_valid;
  logic [127:0] vx_data;
  logic         vx_first;
  logic         res_valid;
  logic [tof_pkg::RES_W-1:0] res_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;
  longint       cycle;
  longint       ack_cycle;
endinterface
