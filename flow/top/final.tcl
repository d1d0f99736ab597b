# tof3_top final checks, then timing on extracted parasitics at both corners

set stage_input $::env(OUT)/metal_fill.odb
source flow/top/corners.tcl
read_constraints
set failures {}

# placement and supplies
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# a buffer between each signal port and the logic, antenna diodes aside
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match sg13g2_antennanp [$master getName]]} continue
        if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} { lappend bare_ports [$bterm getName] }
    }
}
if {[llength $bare_ports]} {
    lappend failures "[llength [lsort -unique $bare_ports]] ports without a buffer: [lrange [lsort -unique $bare_ports] 0 9]"
}

# routing
set wiring_faults [count_wiring_faults]
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $reports/antenna_final.txt]
foreach {count what} [list $wiring_faults "wiring faults" $markers "router markers" $antennas "antenna violations"] {
    if {$count} { lappend failures "$count $what" }
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fillers $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/final_pg.v

# timing on extracted parasitics
# The metal fill leaves the session first. The flow's timing and the views then see the layout as
# sign-off's extraction does, which leaves the fill out, and the level's views stay those of the
# routed layout. make fill-timing measures what the fill adds (runs/fill_plan_2_5.rst).
foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
}
source flow/extraction.tcl
extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules $out/final.spef
read_corner_parasitics $out/final.spef {slow 1.12 fast 0.88}
report_design_area
write_summary $reports/final_summary.txt [concat \
    [list "wiring faults $wiring_faults, router markers $markers, antenna violations $antennas"] \
    [report_corners final] [lmap failure $failures { string cat "FAIL " $failure }]]
report_sram_clocks $reports/final_sram_clocks.txt
set channel [open $reports/final_tile_clocks.txt w]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
    puts $channel [format "%s/clk %.3f ns" $tile [get_property [get_pins $tile/clk] arrival_max_rise]]
}
close $channel
report_clock_skew > $reports/final_skew.txt
report_clock_latency > $reports/final_latency.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup_slow.txt
report_checks -path_delay max -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup_fast.txt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -fields {slew cap fanout} > $reports/final_hold_fast.txt
report_checks -path_delay min -corner fast -sort_by_slack -to [get_pins */A_*] -group_path_count 5 > $reports/final_hold_sram.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt

if {[llength $failures]} {
    error "final checks failed: [join $failures {, }]"
}
