# Shared tie cells
#
# Repair gives each constant pin of an SRAM (the unused BIST port and the delay pins) a tie cell
# of its own, beside the pin. Here those pins are gathered in square bins and served by one tie
# cell for up to eight pins, the kit's fanout limit, placed at the middle of its pins. Ties of
# cells, the spares' among them, stay as repair left them.

proc tie_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return {}
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {![[[$load getInst] getMaster] isBlock]} {
                return {}
            }
            lappend loads $load
        }
    }
    return $loads
}

proc share_tie_cells {fanout bin_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bin [expr {round($bin_um * $dbu)}]
    set before 0
    set after 0

    foreach {master_name pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
        set master [[ord::get_db] findMaster $master_name]

        # every constant pin of this kind, its tie cells removed
        set loads {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} continue
            set served [tie_loads $inst]
            if {[llength $served] == 0} continue
            set net [[$inst findITerm $pin] getNet]
            foreach iterm $served {
                $iterm disconnect
                lappend loads $iterm
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr before
        }

        # bins, then runs of up to $fanout pins in each, along x
        array unset bins
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set key [expr {$x / $bin}],[expr {$y / $bin}]
            lappend bins($key) [list $x $y $iterm]
        }
        foreach key [lsort [array names bins]] {
            set members [lsort -integer -index 0 [lsort -integer -index 1 $bins($key)]]
            for {set first 0} {$first < [llength $members]} {incr first $fanout} {
                set group [lrange $members $first [expr {$first + $fanout - 1}]]
                set sum_x 0
                set sum_y 0
                foreach member $group {
                    lassign $member x y
                    incr sum_x $x
                    incr sum_y $y
                }
                set name tie_shared_$after
                set tie [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$tie findITerm $pin] connect $net
                foreach member $group {
                    [lindex $member 2] connect $net
                }
                $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $tie setPlacementStatus PLACED
                incr after
            }
        }
    }
    return "$before tie cells replaced by $after"
}
