# Hand-off views of the routed tof3_top: abstract, netlists, timing models and constraints

set out $::env(OUT)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# abstract
# Metal1 to Metal5 are closed over the macro but for a band of 2 um along the edge, where the pins
# are reached. TopMetal1 and TopMetal2 hold the supply ring and mesh, which are the VDD and VSS
# pins, and the fill between them. The writer's TopMetal obstructions are dropped, since closed
# over the die they would cover the supply pins, and each column of TopMetal fill stands in their
# place from its first square to its last, over the tiles between too, whose own TopMetal fill
# lies in the same bands. The chip routes no TopMetal over the macro but to the pins.
if {$view eq "lef"} {
    read_db $out/final.odb
    set columns {}
    foreach fill [[ord::get_db_block] getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} continue
        set rect [$fill getRect]
        if {$layer eq "TopMetal1"} {
            set key [list $layer [$rect xMin] [$rect xMax]]
            set span [list [$rect yMin] [$rect yMax]]
        } else {
            set key [list $layer [$rect yMin] [$rect yMax]]
            set span [list [$rect xMin] [$rect xMax]]
        }
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] low high
            set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
        }
        dict set columns $key $span
    }
    set obstructions {}
    foreach layer {TopMetal1 TopMetal2} {
        set rects {}
        dict for {key span} $columns {
            lassign $key name a b
            if {$name ne $layer} continue
            lassign $span low high
            lappend rects [expr {$layer eq "TopMetal1" ? [list $a $low $b $high] : [list $low $a $high $b]}]
        }
        if {![llength $rects]} { error "handoff: no $layer fill in $out/final.odb" }
        lappend obstructions "    LAYER $layer ;"
        foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
            lappend obstructions [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { ord::dbu_to_microns $value }]]
        }
    }
    write_block_abstract $handoff/tof3_top.lef 2.0
    set channel [open $handoff/tof3_top.lef]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set kept {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[version_line $line]} continue
        if {[regexp {^\s*(OBS|PIN|END)\M} $line -> word]} { set section $word; set layer "" }
        if {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {}
        if {$section eq "OBS" && [string match TopMetal* $layer]} continue
        lappend kept $line
        if {[regexp {^\s*OBS\s*$} $line]} { lappend kept {*}$obstructions }
    }
    set channel [open $handoff/tof3_top.lef w]
    puts $channel [join $kept "\n"]
    close $channel
    exit
}

# netlists
# The logical netlist leaves out the cells that carry no logic: fill, decap, tap and antenna diodes.
# Tie cells drive constant nets and stay. The physical netlist keeps every cell and the supplies.
if {$view eq "netlist"} {
    read_liberty $::env(STDCELL_LIB)
    read_db $out/final.odb
    set physical_masters {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
        set type [[[ord::get_db] findMaster $master] getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match sg13g2_decap_* $master]} {
            lappend physical_masters $master
        }
    }
    puts "physical cells: $physical_masters"
    write_verilog -remove_cells $physical_masters $handoff/tof3_top.v
    write_verilog -include_pwr_gnd $handoff/tof3_top_physical.v
    exit
}

# Timing sessions load one corner alone, since a session with several gives every view the slow
# corner's clock-to-output.
read_liberty $::env(VIEW_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
}
read_db $out/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set clock_tree_built 1

# constraints of each mode, at the slow corner
# The port budgets take their reference register from the clock arrivals, so the parasitics are
# read before the constraints.
if {$view in {func shift}} {
    read_spef $out/final.spef
    read_sdc constraints/tof3_top.$view.sdc
    write_sdc -digits 6 $handoff/tof3_top_$view.sdc
    drop_version_line $handoff/tof3_top_$view.sdc
    exit
}

# timing model of one corner
# The model would count the port drivers into every arc, so the constraints are read from a copy
# of the flow's files without set_driving_cell. The parasitics follow the constraints, because a
# load set after them is timed wrongly until they are read again.
set constraints $handoff/constraints_$view
file mkdir $constraints
file copy -force constraints/tof3_top.flow.sdc $constraints/tof3_top.flow.sdc
set channel [open constraints/tof3_top.common.sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "handoff: no set_driving_cell line to leave out of constraints/tof3_top.common.sdc"
}
set channel [open $constraints/tof3_top.common.sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
read_sdc $constraints/tof3_top.flow.sdc
file delete -force $constraints
# Sign-off scales the extracted wire capacitance at each corner (VIEW_CAP_SCALE), so the model
# reads a copy of the SPEF with that scale in its unit. The SPEF handed off stays the extraction.
set channel [open $out/final.spef]
set parasitics [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $::env(VIEW_CAP_SCALE) PF" parasitics]} {
    error "handoff: no *C_UNIT 1 PF line in $out/final.spef"
}
set scaled $handoff/parasitics_$view.spef
set channel [open $scaled w]
puts -nonewline $channel $parasitics
close $channel
read_spef $scaled
file delete $scaled
write_timing_model -library_name tof3_top_$view $handoff/tof3_top_$view.lib
drop_version_line $handoff/tof3_top_$view.lib
