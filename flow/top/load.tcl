# Views, netlist or saved stage, and wire values of tof_top

set out $::env(OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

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
    read_verilog $::env(NETLIST)
    link_design tof_top
}

source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints are read after any step that makes instances anew, such as the scan swap, because
# exceptions hold on to the instances that they found.
proc read_constraints {} {
    read_sdc $::env(SDC)
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
