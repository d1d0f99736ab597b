# Views, netlist or saved stage, and wire values of tof3_top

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
    link_design tof3_top
}

source $::env(PLATFORM_DIR)/setRC.tcl

# The estimates take the contacts' and Via1's resistance from the technology LEF in place of the
# platform's 2 ohms, and the slow corner's wire capacitance as sign-off scales it.
source flow/extraction.tcl
dict for {name ohms} [estimate_cut_resistances] {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}
scale_estimates {"" 1.12}

# Constraints are read after any step that makes instances anew, such as the scan swap, because
# exceptions hold on to the instances that they found.
proc read_constraints {} {
    read_sdc $::env(SDC)
    # Repair holds slews to 1 ns, under Liberty's 2.5 ns: a weak gate on a long wire near that
    # limit timed up to 2 ns slower at sign-off's slow corner than the estimates showed.
    set_max_transition 1.0 [current_design]
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
