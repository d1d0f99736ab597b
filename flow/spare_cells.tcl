# Spare cells for metal-only changes after release
#
# Each group is one row of gates and scan flops whose inputs are tied low, so that a later change
# needs new wires only. Every input goes to a tie cell of its own group, at most eight inputs to a
# tie cell, to stay inside the kit's fanout limit. Outputs stay open. The flops' clock pins are on
# the core clock, so that the tree reaches them and a change that uses one needs no new branch.

proc spare_inputs {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    return $inputs
}

# $kinds is a list of {kind master count}. Cells are numbered by kind across the block, so
# that their names read spare_<kind>_<index>.
proc add_spare_group {x y kinds clock_net} {
    global spare_index
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_height [expr {round(3.78 * $dbu)}]
    set origin_x [expr {round($x * $dbu)}]
    set origin_y [expr {round($y * $dbu / double($row_height)) * $row_height}]

    set cells {}
    foreach {kind master_name count} [join $kinds] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cells: no master $master_name"
        }
        for {set n 0} {$n < $count} {incr n} {
            if {![info exists spare_index($kind)]} {
                set spare_index($kind) 0
            }
            set name spare_${kind}_$spare_index($kind)
            incr spare_index($kind)
            set inst [odb::dbInst_create $block $master $name]
            lappend cells $inst
        }
    }

    # tie cells, eight inputs each
    set loads {}
    foreach inst $cells {
        foreach pin [spare_inputs [$inst getMaster]] {
            set iterm [$inst findITerm $pin]
            if {[$iterm isClocked]} {
                $iterm connect $clock_net
            } else {
                lappend loads $iterm
            }
        }
    }
    set tie_master [$db findMaster sg13g2_tielo]
    set net NULL
    set count 0
    foreach iterm $loads {
        if {$count % 8 == 0} {
            if {![info exists spare_index(tielo)]} {
                set spare_index(tielo) 0
            }
            set index $spare_index(tielo)
            incr spare_index(tielo)
            set tie [odb::dbInst_create $block $tie_master spare_tielo_$index]
            set net [odb::dbNet_create $block spare_tie_$index]
            [$tie findITerm L_LO] connect $net
            lappend cells $tie
        }
        $iterm connect $net
        incr count
    }

    # one row from the group's point; the legalizer moves them onto free sites
    set cursor $origin_x
    foreach inst $cells {
        $inst setLocation $cursor $origin_y
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    }
    return $cells
}

# Gates and ties are kept from repair and resizing. The flops are left free, since the tree
# builder stops on a flop it may not touch.
proc protect_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        if {[[$inst getMaster] isSequential]} continue
        $inst setDoNotTouch 1
    }
    foreach net [$block getNets] {
        if {[string match spare_tie_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

proc report_spares {file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set report [open $file w]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} $name -> kind]} continue
        dict incr counts "$kind [[$inst getMaster] getName]"
        lassign [$inst getLocation] x y
        puts $report [format "%-20s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach key [lsort [dict keys $counts]] {
        puts $report "count $key [dict get $counts $key]"
    }
    close $report
}
