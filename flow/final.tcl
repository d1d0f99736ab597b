# Final checks of the routed design, then timing on extracted parasitics at both corners
set stage_input $::env(OUT)/metal_fill.odb
source flow/load_corners.tcl
set reports $out/reports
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
write_verilog $out/final.v

# timing on extracted parasitics
# The metal fill leaves the session first. The flow's timing and the views then see the layout as
# sign-off's extraction does, which leaves the fill out, and the level's views stay those of the
# routed layout. make fill-timing measures what the fill adds (runs/fill_plan_2_5.rst).
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
source flow/extraction.tcl
extract_routed $rcx_rules $out/final.spef
read_corner_parasitics $out/final.spef {slow 1.12 fast 0.88}
report_design_area
set summary [open $reports/final_summary.txt w]
puts $summary "wiring faults $wiring_faults, router markers $markers, antenna violations $antennas"
foreach line [report_corners final] { puts $summary $line }
foreach failure $failures { puts $summary "FAIL $failure" }
close $summary
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} > $reports/final_setup_slow.txt
report_checks -path_delay max -corner fast -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup_fast.txt
report_checks -path_delay min -corner slow -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/final_hold_slow.txt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 10 -fields {slew cap fanout} > $reports/final_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_clock_skew > $reports/final_skew.txt

if {[llength $failures]} {
  error "final checks failed: [join $failures {, }]"
}
