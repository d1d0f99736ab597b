# Power estimate of a saved top stage at the typical corner, with a sign-off run's activity

set out $::env(OUT)
set stage $::env(POWER_STAGE)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(TYPICAL_LIB) $::env(TYPICAL_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $out/$stage.odb
read_sdc constraints/tof3_top.func.sdc

# parasitics as the stage has them
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/extraction.tcl
dict for {name ohms} [estimate_cut_resistances] {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}
switch $stage {
    place - spares {
        estimate_parasitics -placement
    }
    cts {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    groute - antenna {
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    final {
        set_propagated_clock [all_clocks]
        read_spef $out/final.spef
    }
    default {
        error "power: no parasitics for stage $stage"
    }
}

# Activity: toggles per second and duty of each pin and port, keyed by its name with dots for
# hierarchy, one line each in the sign-off run's activity file, which ends in its own code.
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
    if {![string match {set "*} $line]} continue
    if {![regexp {^set "[^(]*\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        error "power: unread activity line: $line"
    }
    set activity([string map {\\ {}} $name]) [list $rate $duty]
}
close $channel
if {[array size activity] == 0} {
    error "power: no activity in $::env(POWER_ACTIVITY)"
}
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists activity($name)]} {
        incr missing
        continue
    }
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
        lassign $activity($name) rate duty
        set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty
        incr annotated
    }
}

set channel [open $::env(POWER_REPORT) w]
puts $channel "stage $stage"
puts $channel "pins and ports annotated $annotated"
puts $channel "pins without activity $missing"
close $channel
report_power >> $::env(POWER_REPORT)
report_power -instances [get_cells *] >> $::env(POWER_REPORT).instances
