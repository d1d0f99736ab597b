# Kit at the slow and fast corners, settings and the design of a stage after placement

source $::env(FLOW_CONFIG)
source $::env(ROUTE_CONFIG)
source $::env(LAYOUT_HOOKS)
set out $::env(OUT)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Repair sees setup and hold at both corners in one session.
define_corners slow fast
read_liberty -corner slow $::env(STDCELL_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(MACRO_LIBS_FAST) {
  read_liberty -corner fast $lib
}

read_db $stage_input

# Every stage but the tree's own starts with the tree built, so the clock is
# propagated and the port delays count from the mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
if {![info exists stage_sdc]} {
  set stage_sdc $sdc_file
}
read_sdc $stage_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

proc save_stage {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

# Worst setup and hold slack and total negative slack at each corner, as one line each
proc report_corners {stage} {
  set lines {}
  foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
      set scene [sta::find_corner $corner]
      set worst [expr {1e9 * [sta::worst_slack_scene $scene $delay]}]
      set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
      lappend lines [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $stage $corner $kind $worst $total]
    }
  }
  foreach line $lines { puts $line }
  return $lines
}
