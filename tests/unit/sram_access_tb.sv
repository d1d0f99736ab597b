// SRAM accesses of the project bench's runs, counted at every macro's pins
`timescale 1ns/1ps

// Bound into every macro, so that it counts under the RTL's hierarchy and under a
// netlist alike. An access is a rising A_CLK with A_MEN high; it reads, writes or
// both as A_REN and A_WEN say. The run's length is counted in the same clock.
module sram_access_count (
  input wire clk,
  input wire men,
  input wire wen,
  input wire ren
);
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint both = 0;
  longint idle_enabled = 0;
  longint strobes = 0;
  longint unknown = 0;

  always @(posedge clk) begin
    cycles++;
    if (wen === 1'b1 || ren === 1'b1) strobes++;
    if ($isunknown({men, wen, ren})) unknown++;
    if (men === 1'b1) begin
      if (ren === 1'b1 && wen === 1'b1) both++;
      else if (ren === 1'b1) reads++;
      else if (wen === 1'b1) writes++;
      else idle_enabled++;
    end
  end

  final
    $display("SRAM ACCESS %m cycles %0d reads %0d writes %0d read_write %0d enabled_idle %0d strobes %0d unknown %0d",
             cycles, reads, writes, both, idle_enabled, strobes, unknown);
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_count u_access (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_access_count u_access (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN)
);

module sram_access_tb;
  tof_tb bench ();
endmodule
