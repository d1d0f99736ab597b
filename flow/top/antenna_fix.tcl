# Diodes at the pins where OpenROAD's antenna check fails the routed top, then those nets routed
# again
#
# Only the new diodes may move in legalization, so no other pin moves under its wires. The nets
# that get a diode lose their wires and are routed again, incrementally.

set stage_input $::env(OUT)/route.odb
source flow/top/corners.tcl
read_constraints

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set nets {}
set diodes 0
set channel [open $::env(ANTENNA_PINS)]
while {[gets $channel line] >= 0} {
    lassign $line net_name inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
        error "antenna_fix: $inst_name/$pin_name is not on $net_name"
    }
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block $diode antenna_pin_diode_$diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    incr diodes
}
close $channel
puts "diodes at pins that break the rule: $diodes on [llength $nets] nets"

if {$diodes} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_pin_diode_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect

    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $reports/antenna_fix_violations.rpt -verbose 1
    set markers [finish_routing]
    if {$markers} {
        error "antenna_fix: $markers router markers after routing the nets again"
    }
}

save_stage route_fixed
