# Clock arrival, skew and the port registers' spread of one level at one corner

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

set corner [setting CLOCKS_CORNER]
set design [setting CLOCKS_DESIGN]
set netlist [setting CLOCKS_NETLIST]
set parasitics [setting CLOCKS_SPEF]
set sdc [setting CLOCKS_SDC]
set out [setting CLOCKS_OUT]
set platform [setting PLATFORM_DIR]
set blocks [expr {$design eq "tof3_top" ? {u_tile0 u_tile1 u_tile2 u_tile3} : {}}]

# corner views, as in flat timing
set views {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C}
    typ {cells typ_1p20V_25C memories typ_1p20V_25C}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
set view [dict get $views $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[dict get $view cells].lib]
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $platform/lib/${memory}_[dict get $view memories].lib
}
set inputs [concat $libraries [list $netlist $parasitics $sdc]]
if {[llength $blocks]} {
    set block_netlist [setting CLOCKS_BLOCK_NETLIST]
    set block_parasitics [setting CLOCKS_BLOCK_SPEF]
    lappend inputs $block_netlist $block_parasitics
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "fill_clocks: FAIL missing $file"
        exit 1
    }
}
set lines {}

# netlists and parasitics
foreach library $libraries { read_liberty $library }
if {[llength $blocks]} { read_verilog $block_netlist }
read_verilog $netlist
link_design $design
proc read_parasitics {} {
    foreach instance $::blocks { read_spef -path $instance $::block_parasitics }
    read_spef $::parasitics
}
read_parasitics

# constraints
# The SDC counts its port budgets from the propagated arrival, so the tree must count as built
# before it is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# register sets
proc full_names {cells} {
    set names [dict create]
    foreach cell $cells { dict set names [get_full_name $cell] $cell }
    return $names
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set registers [dict create]
foreach clock $clocks {
    set cells [lmap cell [all_registers -clock $clock -cells] {
        if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        set cell
    }]
    dict set registers $clock [full_names $cells]
}

# port registers
# A register is a port register when logic alone joins its data pin to a port that is timed
# against a clock. That leaves out the clocks themselves, the inputs that the mode holds constant
# and the top's raw resets, which have a bound but no clock.
proc timed_ports {ports} {
    lmap port $ports { if {![llength [get_property $port clock_domains]]} continue; set port }
}
set clock_ports [get_ports $clocks]
set data_inputs [lmap port [timed_ports [all_inputs]] { if {$port in $clock_ports} continue; set port }]
set near_ports [dict merge \
    [full_names [get_fanout -from $data_inputs -endpoints_only -only_cells -flat]] \
    [full_names [get_fanin -to [timed_ports [all_outputs]] -startpoints_only -only_cells -flat]]]

proc block_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::blocks ? "tiles" : "own"}]
}

# skew
# The uncertainty is set to zero so that the timer's skew is the latency difference alone, with
# the derating and the reconvergence credit of the timing run.
set_clock_uncertainty 0 [all_clocks]
foreach clock $clocks {
    foreach check {setup hold} {
        with_output_to_variable report { report_clock_skew -$check -clocks [get_clocks $clock] -digits 4 }
        if {![regexp -line {^\s*(\S+)\s+source latency\s+(\S+)} $report -> source_latency source]
            || ![regexp -line {^\s*(\S+)\s+target latency\s+(\S+)} $report -> target_latency target]
            || ![regexp -line "^\\s*(\\S+)\\s+$check skew" $report -> skew]} {
            puts "fill_clocks: FAIL no $check skew for $clock"
            puts $report
            exit 1
        }
        lappend lines [list skew $corner $clock $check $skew $source $target]
    }
}

# arrivals
# Arrivals are read without the on-chip derating, as the clock figures of sign-off and of the
# views are.
unset_timing_derate

# clock pins
# The views are written without a driver on the clock pin, so their insertion delay starts at the
# pin. The driver's delay is taken off here with the arrival at the first cell on the pin's net,
# and the pin's transition is kept to read the views' tables at.
foreach clock $clocks {
    set port [get_ports $clock]
    set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} {
        puts "fill_clocks: FAIL nothing on the net of $clock"
        exit 1
    }
    set start [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    lappend lines [list pin $corner $clock [format %.4f $start] [format %.4f [get_property $port slew_max_rise]]]
}
foreach clock $clocks {
    set groups [dict create]
    dict for {name cell} [dict get $registers $clock] {
        set pin [get_pins -of_objects $cell -filter "is_clock"]
        if {[llength $pin] != 1} {
            puts "fill_clocks: FAIL $name has [llength $pin] clock pins"
            exit 1
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "fill_clocks: FAIL no arrival at $name"
            exit 1
        }
        set set [block_of $name]
        dict lappend groups "all $set" [list $arrival $name]
        if {[dict exists $near_ports $name]} { dict lappend groups "port $set" [list $arrival $name] }
    }
    # The port registers' spread is their largest distance from the mean of all the registers of
    # their level, the arrival that the port budgets count from.
    foreach key [lsort [dict keys $groups]] {
        set entries [dict get $groups $key]
        set values [lmap entry $entries { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set all_values [lmap entry [dict get $groups "all [lindex $key 1]"] { lindex $entry 0 }]
        set reference [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}]
        set spread 0.0
        set farthest [lindex $entries 0 1]
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $reference)}]
            if {$distance > $spread} { lassign [list $distance [lindex $entry 1]] spread farthest }
        }
        lappend lines [list arrival $corner $clock {*}$key [llength $values] \
            [format %.4f $mean] [format %.4f [tcl::mathfunc::min {*}$values]] \
            [format %.4f [tcl::mathfunc::max {*}$values]] [format %.4f $spread] $farthest]
    }
}

set channel [open $out w]
foreach line $lines { puts $channel [join $line "\t"] }
close $channel
puts [join [lmap line $lines { join $line "\t" }] \n]
