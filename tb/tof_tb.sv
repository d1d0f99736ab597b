// Top of the testbench: clocks, the design and the bench procedures
`timescale 1ns/1ps

module tof_tb;
  import tof_bench_pkg::*;

  tof_pins pins ();

  tof3_top dut (
    .clk       (pins.clk),
    .rst_n     (pins.rst_n),
    .cl_valid  (pins.cl_valid),
    .cl_data   (pins.cl_data),
    .cl_first  (pins.cl_first),
    .vx_valid  (pins.vx_valid),
    .vx_data   (pins.vx_data),
    .vx_first  (pins.vx_first),
    .res_valid (pins.res_valid),
    .res_data  (pins.res_data),
    .cfg_clk   (pins.cfg_clk),
    .cfg_rst_n (pins.cfg_rst_n),
    .reg_req   (pins.reg_req),
    .reg_we    (pins.reg_we),
    .reg_addr  (pins.reg_addr),
    .reg_wdata (pins.reg_wdata),
    .reg_ack   (pins.reg_ack),
    .reg_rdata (pins.reg_rdata),
    .scan_en   (pins.scan_en),
    .test_mode (pins.test_mode),
    .scan_in   (pins.scan_in),
    .scan_out  (pins.scan_out)
  );

  real period_ns;
  tof_bench bench;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.316;
    pins.clk = 1'b0;
    forever #(period_ns / 2.0) pins.clk = ~pins.clk;
  end

  // cfg_clk runs at 50 ns with an odd offset so that its edges drift against clk
  initial begin
    pins.cfg_clk = 1'b0;
    #7.3;
    forever #25.0 pins.cfg_clk = ~pins.cfg_clk;
  end

  initial begin
    pins.cycle = 0;
    pins.ack_cycle = 0;
  end

  always @(posedge pins.clk)
    pins.cycle <= pins.cycle + 1;

  always @(posedge pins.reg_ack)
    pins.ack_cycle = pins.cycle;

  always @(negedge pins.clk)
    if (bench != null)
      bench.cycle_step();

  always @(negedge pins.cfg_clk)
    if (bench != null)
      bench.port_step();

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog expired at cycle %0d", pins.cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    bench = new(pins);
    bench.run();
    $finish;
  end

endmodule
