# tof3_top clock trees, scan enable tree, then setup and hold repair at both corners

set stage_input $::env(OUT)/spares.odb
source flow/top/corners.tcl
source flow/top/regions.tcl
source flow/top/trees.tcl
read_constraints
estimate_parasitics -placement

# scan enable
# It holds still in both modes, so only its loads and slews count. Each lane strip gets a branch
# of its own.
set ::strip_boxes {}
foreach box [region_boxes] {
    if {[string match "lane * strip" [lindex $box 0]]} { lappend ::strip_boxes $box }
}
puts "scan enable tree: [build_buffer_tree scan_en scan_enable] buffers"

# core reset
# Placement's repair buffered the voted core reset, about 1,700 pins, as chains of up to twenty
# slow buffers across the core, and its recovery paths came within 0.06 ns of the speed grade. It
# gets a tree of its own in the same way. The tiles' reset pins hang on its top level: each is a
# synchronous input with 1.2 ns of setup in the tile's view, and as leaves of their regions they
# kept 0.03 ns over the speed grade at sign-off and fell under it with the metal fill counted.
set core_reset [main_reset_driver]
puts "core reset: [[$core_reset getInst] getName] drives the most reset pins"
puts "core reset tree: [build_buffer_tree $core_reset core_reset tof3_tile] buffers"

# clock trees
# The SRAMs must be clocked well ahead of their strips' flops, which the tree builder would balance
# them against, so their clock pins are taken off the tree while it is built. The tiles' clock pins
# come early by the latency that their views give.
set ::sram_pins [sram_clock_pins]
foreach iterm $::sram_pins {
    $iterm disconnect
}
build_clock_tree 8 0.15 1

# The pin drives one buffer beside it, and that buffer the tree (buffer_clock_pin).
puts "clock pin: [buffer_clock_pin clk sg13g2_buf_8 clkbuf_pin_clk]"

# Each lane's SRAMs are clocked at least 1.0 ns (slow corner) ahead of the strip's flops, and at
# most 0.3 ns more, which covers most of their input hold of 1.05 ns and gives the read path that
# time. With the 0.7 ns of the two-lane top, the three lanes' SRAM inputs took about 430 hold
# buffers, and a lead 60 ps short cost several hundred at three lanes.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach line [hang_sram_clocks clk 1.0 0.3] {
    puts "sram clock branch, $line"
}

# The input stage lies at the west end of the input section, farthest from the clock pin, and
# its registers came out of the tree up to 0.15 ns (slow corner) after the mean arrival that the
# input budgets count from, which took several hundred hold buffers on the input pins. Their
# late leaves take their input one level up.
puts "input stage clock leaves: [pull_up_late_leaves u_in_stage.* 0.05]"

# The port delays are set again against the mean arrival at the registers.
read_sdc $::env(SDC)
estimate_parasitics -placement
report_sram_clocks $reports/cts_sram_clocks_before_repair.txt
write_summary $reports/cts_before_repair.txt [report_corners cts-before-repair]

# registers
# Repair leaves the registers' sizes. The weakest scan flops with more than 60 fF on their output
# in this estimate, mostly the lanes' SRAM capture and write registers at the ends of their code
# trees, had 0.8 ns from clock to output. They get the next drive.
set loaded_corner [sta::find_corner slow]
set loaded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    if {[[sta::find_net [$net getName]] capacitance $loaded_corner max] > 60e-15} {
        replace_cell [$inst getName] sg13g2_sdfrbpq_2
        incr loaded
    }
}
puts "registers given the next drive: $loaded"

# repair
# Setup is repaired to the speed grade's 0.756 ns and a little more here, where the estimate
# reads within 0.15 ns of sign-off. Global route reads up to 0.6 ns low on the spine's long
# wires, so repair there only mends what fails.
# Repair by its default weight of area stopped at +0.72 ns against the aim, with the SRAM
# capture registers' paths left worst. The top's core has more room than its cells take, so area
# is weighed at 10 % for 1 % of the period.
repair_design
repair_failing_setup 0.85 10
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

# figures
estimate_parasitics -placement
report_design_area
write_summary $reports/cts_summary.txt [report_corners cts]
report_sram_clocks $reports/cts_sram_clocks.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/cts_hold_fast.txt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 > $reports/cts_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_regions $reports/cts_regions.txt

save_stage cts
