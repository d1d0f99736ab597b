# Synthesis of one level, driven by the variables that tools.mk exports
proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set_thread_count [setting THREADS]

# libraries: the standard cells first set the units, macros come last
read_liberty [setting STDCELL_LIB]
foreach lib [setting MACRO_LIBS] {
  read_liberty $lib
}
read_lef [setting TECH_LEF]
read_lef [setting STDCELL_LEF]
foreach lef [setting MACRO_LEFS] {
  read_lef $lef
}

# cells that must never be chosen
set_dont_use [setting DONT_USE]

# registers keep their names, are never merged and store the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources; hardened blocks stay instances, timed by their Liberty views
set boxes {}
foreach module [setting BLACKBOXES] {
  lappend boxes -blackbox $module
}
# Macros of the sources, such as the one that selects the release that a level is built as.
set defines {}
foreach name [setting SYNTH_DEFINES] {
  lappend defines -define $name
}
read_rtl -top [setting TOP] -unit_per_file {*}$boxes {*}$defines {*}[setting RTL_FILES]
link_design

# Instantiated clock gates stay, even where the enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# constraints
read_sdc -read_dir /opt/signoff [setting SDC]

synthesize -stages [setting STAGES]

# results
set reports [setting REPORTS]
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_register_record $reports/synth_registers.tsv
write_netlist [setting NETLIST]
