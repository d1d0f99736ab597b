# Buffer trees of tof3_top built by script: scan enable by place, SRAM clocks by arrival

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Buffers of a net's standing tree, and the pins that it ends on
proc tree_of {net} {
    set buffers {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# Sinks cut in halves across their longer side until no group has more than the fanout limit
proc split_pins {pins limit} {
    set count [llength $pins]
    if {$count <= $limit} { return [list $pins] }
    set keyed [lmap iterm $pins { concat [pin_location $iterm] [list $iterm] }]
    set xs [lmap entry $keyed { lindex $entry 0 }]
    set ys [lmap entry $keyed { lindex $entry 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $high ? 0 : 1}] $keyed]
    set groups [expr {($count + $limit - 1) / $limit}]
    set half [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 2 }]
    set second [lmap entry [lrange $sorted $half end] { lindex $entry 2 }]
    return [concat [split_pins $first $limit] [split_pins $second $limit]]
}

# One level of buffers over the given pins; returns the new buffers' inputs
proc buffer_level {pins cell prefix} {
    set block [ord::get_db_block]
    set inputs {}
    foreach group [split_pins $pins 8] {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [pin_location $iterm] px py
            incr x $px
            incr y $py
        }
        set count [llength $group]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $group { pin_name $iterm }] \
            -location $location -buffer_name $prefix -net_name $prefix]
        lappend inputs [[$block findInst [get_full_name $buffer]] findITerm A]
    }
    return $inputs
}

# The net's repair buffers give way to a tree of levels of at most eight loads. Each lane strip has
# its own branch, so that no wire of the tree goes round a bank.
proc build_buffer_tree {port prefix} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [tree_of $net] buffers sinks
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers { $inst getName }]
    }
    set net [[$block findBTerm $port] getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        lassign [pin_location $iterm] x y
        dict lappend groups [region_of $x $y] $iterm
    }
    set tops {}
    dict for {region pins} $groups {
        while {[llength $pins] > 8} {
            set pins [buffer_level $pins sg13g2_buf_4 ${prefix}_]
        }
        lappend tops {*}$pins
    }
    while {[llength $tops] > 8} {
        set tops [buffer_level $tops sg13g2_buf_8 ${prefix}_]
    }
    buffer_level $tops sg13g2_buf_8 ${prefix}_port
    return [llength [lindex [tree_of [[$block findBTerm $port] getNet]] 0]]
}

# lane strip that holds a place, or the rest of the core
proc region_of {x y} {
    foreach box $::strip_boxes {
        lassign $box name x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    return core
}

# Nets of a clock's tree with their polarity, from the root through buffers and inverters
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                set next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                continue
            }
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Each lane's two SRAMs get one clock buffer in the strip between their pins. Its input is taken
# from the tree net whose arrival puts the SRAM pins the given lead ahead of the strip's flops;
# the choice is timed and made again until it lands within the tolerance.
proc hang_sram_clocks {port lead tolerance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set taps {}
    foreach entry [clock_tree_nets $port] {
        lassign $entry net inverted
        set driver [net_driver $net]
        if {$inverted || $driver eq "NULL"} continue
        lappend taps $net
    }
    set lanes [dict create]
    foreach iterm $::sram_pins {
        dict lappend lanes [lane_of [$iterm getInst]] $iterm
    }
    set results {}
    dict for {lane pins} $lanes {
        set target [expr {[average_clock_arrival [strip_flops $lane]] - $lead}]
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [pin_location $iterm] px py
            incr x $px
            incr y $py
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buf$lane]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block sram_clock$lane]
        $branch setSigType CLOCK
        [$buffer findITerm X] connect $branch
        foreach iterm $pins { $iterm connect $branch }
        global_connect

        # candidates in the order of their driver's arrival plus a first guess of the wire's delay
        set ranked {}
        foreach net $taps {
            lassign [pin_location [net_driver $net]] dx dy
            set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
            lappend ranked [list $net [expr {[pin_clock_arrival [net_driver $net]] + 0.0004 * $distance}]]
        }
        set offset 0.0
        set input [$buffer findITerm A]
        set tried {}
        set best_net ""
        for {set round 0} {$round < 8} {incr round} {
            set choice ""
            foreach entry $ranked {
                lassign $entry net guess
                if {[lsearch -exact $tried $net] >= 0 || [net_loads $net] >= 8} continue
                set error [expr {abs($guess + $offset - $target)}]
                if {$choice eq "" || $error < $choice_error} {
                    set choice $net
                    set choice_guess $guess
                    set choice_error $error
                }
            }
            $input disconnect
            if {$choice eq ""} break
            $input connect $choice
            estimate_parasitics -placement
            set arrival [pin_clock_arrival [lindex $pins 0]]
            set miss [expr {$arrival - $target}]
            if {$best_net eq "" || abs($miss) < abs($best_miss)} {
                set best_net $choice
                set best_miss $miss
            }
            lappend tried $choice
            if {abs($miss) <= $tolerance} break
            set offset [expr {$arrival - $choice_guess}]
        }
        $input disconnect
        $input connect $best_net

        # the buffer's size takes up what the choice of tap left
        set best_cell sg13g2_buf_8
        foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16} {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {[pin_clock_arrival [lindex $pins 0]] - $target}]
            if {abs($miss) < abs($best_miss)} {
                set best_cell $cell
                set best_miss $miss
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        lappend results "lane $lane: tap [$best_net getName], $best_cell, miss [format %.3f $best_miss] ns"
    }
    estimate_parasitics -placement
    return $results
}
