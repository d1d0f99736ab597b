# Kit, settings and the design of one stage

source $::env(FLOW_CONFIG)
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_verilog $out/synth.v
  link_design $design
}

if {![info exists stage_sdc]} {
  set stage_sdc $sdc_file
}
read_sdc $stage_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL" && $master ne ""} { return $master }
  }
  error "no cell $name in the libraries"
}

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Worst setup slack of each register group, named by its instance path without the
# bit indexes, so every pipeline stage of each evaluator shows on one line.
proc report_register_groups {file} {
  set worst {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} continue
    set group [regsub {\$.*$} [get_full_name [$pin instance]] {}]
    set group [regsub {(\\?\[[0-9]+\\?\])+$} $group {}]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  set report [open $file w]
  foreach {group slack} [lsort -stride 2 -index 1 -real $worst] {
    puts $report [format "%9.3f  %s" $slack $group]
  }
  close $report
}
