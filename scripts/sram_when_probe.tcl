# One SRAM of each kind alone in OpenSTA, at set duties of A_MEN, A_WEN and A_REN with
# no pin toggling, so that its power is the A_CLK energy that the `when` conditions
# weigh. scripts/sram_power.py --probe compares the figures with a weighting by the
# product of the duties and with the share of cycles that hold an access.
# sta -no_init -exit scripts/sram_when_probe.tcl (PDK_ROOT set, run from the root)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set out [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "."}]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} bits {8 9} {
  read_liberty $kit/${macro}_typ_1p20V_25C.lib
  set netlist [open $out/probe_$macro.v w]
  puts $netlist "module probe_$macro (input clk, input men, input wen, input ren, input \[[expr {$bits - 1}]:0\] addr,"
  puts $netlist "  input \[63:0\] din, output \[63:0\] dout);"
  puts $netlist "  $macro u (.A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),"
  puts $netlist "    .A_DOUT(dout), .A_BM(64'hFFFFFFFFFFFFFFFF), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),"
  puts $netlist "    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR($bits'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $out/probe_$macro.v
  link_design probe_$macro
  create_clock -name clk -period 8.316 [get_ports clk]
  set_power_activity -input_ports {addr* din*} -activity 0 -duty 0
  set_power_activity -pins [get_pins u/A_DOUT*] -activity 0 -duty 0
  # MEN WEN REN duties: none (the energy that no enable weighs), half reads, reads each cycle,
  # half writes, the sustained run's bank, a self-test's mix
  foreach {men wen ren} {0.0 0.0 0.0  0.5 0.0 0.5  1.0 0.0 1.0  0.5 0.5 0.0  0.1025 0.0513 0.0512  1.0 0.5 0.5} {
    set_power_activity -input_ports men -activity 0 -duty $men
    set_power_activity -input_ports wen -activity 0 -duty $wen
    set_power_activity -input_ports ren -activity 0 -duty $ren
    lassign [sta::instance_power [get_cells u] [sta::cmd_scene]] internal switching leakage total
    puts "PROBE $macro men $men wen $wen ren $ren internal_w $internal"
  }
}
