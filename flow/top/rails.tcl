# Rails off the ring, after routing
# pdngen joins every Metal1 rail to the ring by a stack where the rail ends under it. Those rails
# are then a path beside the TopMetal2 straps for the current into the supply sources on the ring:
# at a self-test's activity, rails beside the west source carried up to 0.16 mA, the limit of the
# Metal1 pieces that the IR solver puts across a rail. So a rail that also drops to a TopMetal1
# strap loses its stacks on the ring and takes only its own cells' current to the straps; a rail
# that meets no strap (in a gap beside a macro) keeps them. The stacks on the ring are those
# outside the core. This runs on the routed layout, since taking the stacks off at the grid's
# stage changes the placement that follows; taking metal away leaves the routing as it is.
proc rails_off_ring {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set core [$block getCoreArea]
    set rails {}
    set stacks {}
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal1"} {
                    dict lappend rails $cy [list [$box xMin] [$box xMax]]
                } elseif {$layer in {Metal2 Metal3 Metal4 Metal5}} {
                    lappend shapes [list $box $cx $cy]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
            lappend shapes [list $box $cx $cy]
            if {[[$via getBottomLayer] getName] eq "Metal1"} { lappend stacks [list $cx $cy] }
        }
    }
    # the stacks of each rail, by the rail's shape that holds them
    set by_rail {}
    foreach stack $stacks {
        lassign $stack cx cy
        set rail "alone $cx $cy"
        if {[dict exists $rails $cy]} {
            foreach span [dict get $rails $cy] {
                if {$cx >= [lindex $span 0] && $cx <= [lindex $span 1]} { set rail "$cy $span"; break }
            }
        }
        dict lappend by_rail $rail $stack
    }
    set cut {}
    set kept 0
    dict for {rail members} $by_rail {
        set on_ring {}
        foreach stack $members {
            lassign $stack cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax]} { lappend on_ring $stack }
        }
        if {[llength $on_ring] == 0} continue
        if {[llength $on_ring] == [llength $members]} { incr kept [llength $on_ring]; continue }
        foreach stack $on_ring { dict set cut [join $stack ,] 1 }
    }
    set removed 0
    foreach shape $shapes {
        lassign $shape box cx cy
        if {[dict exists $cut "$cx,$cy"]} { odb::dbSBox_destroy $box; incr removed }
    }
    if {[dict size $cut] == 0} { error "rails_off_ring: no stack of $net_name on the ring was found" }
    puts "rails_off_ring $net_name: [dict size $cut] stacks on the ring taken off ($removed shapes),\
        $kept kept on rails that meet no strap"
}
