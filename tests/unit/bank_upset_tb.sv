// Bank word upsets in tof3_top, written into the kit SRAM model's array, and the SRAM enables
`timescale 1ns/1ps

// Bound into every bank macro, so that it finds the array under the RTL's
// hierarchy and under a flattened netlist alike. The lane comes from the
// instance path.
module bank_upset_port (
  input wire clk
);
  int    lane;
  int    applied;
  string path;

  initial begin
    path = $sformatf("%m");
    lane = -1;
    applied = 0;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[")
        lane = int'(path.getc(i + 7)) - 48;
    if (lane < 0)
      $fatal(1, "no lane in the instance path %s", path);
  end

  always @(negedge clk)
    if (tof_bench_pkg::upset_serial != applied) begin
      applied = tof_bench_pkg::upset_serial;
      if (tof_bench_pkg::upset_lane == lane) begin
        i_SRAM_1P_behavioral_bm_bist.memory[tof_bench_pkg::upset_address] ^= tof_bench_pkg::upset_mask;
        tof_bench_pkg::upsets_done++;
        $display("UPSET lane %0d address %0d mask %h", lane, tof_bench_pkg::upset_address,
                 tof_bench_pkg::upset_mask);
      end
    end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist bank_upset_port u_upset (.clk(A_CLK));

// SRAM enables at every edge of every macro, banks and tables. An access either
// reads or writes, and no enable rises without A_MEN. The run stops at the first
// misuse, because the bench's own verdict does not see this module.
module sram_enable_check (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren
);
  always @(posedge clk)
    if ((wen === 1'b1 && ren === 1'b1) || ((wen === 1'b1 || ren === 1'b1) && men !== 1'b1))
      $fatal(1, "%m: A_MEN %b A_WEN %b A_REN %b at %0t", men, wen, ren, $time);
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_enable_check u_enable_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_enable_check u_enable_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN)
);

module bank_upset_tb;
  tof_tb bench ();
endmodule
