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

# The net of a port, or of a cell's output pin
proc driven_net {driver} {
    set bterm [[ord::get_db_block] findBTerm $driver]
    if {$bterm ne "NULL"} { return [$bterm getNet] }
    return [$driver getNet]
}

# The net's repair buffers give way to a tree of levels of at most eight loads. Each lane strip has
# its own branch, so that no wire of the tree goes round a bank. The driver is a port or an output
# pin.
proc build_buffer_tree {driver prefix {direct_masters {}}} {
    set net [driven_net $driver]
    lassign [tree_of $net] buffers sinks
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers { $inst getName }]
    }
    set net [driven_net $driver]
    set groups [dict create]
    set tops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] in $direct_masters} {
            lappend tops $iterm
            continue
        }
        lassign [pin_location $iterm] x y
        dict lappend groups [region_of $x $y] $iterm
    }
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
    return [llength [lindex [tree_of [driven_net $driver]] 0]]
}

# Output pin that drives, through buffers, the reset pins of the most flops
proc main_reset_driver {} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "NULL"} { dict incr counts $driver }
    }
    set best NULL
    set most 0
    dict for {driver count} $counts {
        if {$count > $most} {
            set best $driver
            set most $count
        }
    }
    return $best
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
proc tune_sram_branch {buffer pins flops lead taps tolerance} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$buffer getLocation] x y
    set input [$buffer findITerm A]

    # candidates: the taps whose arrival with a first guess of the wire's delay lies nearest the
    # target, and the earliest taps, which a small buffer can still bring close
    set target [expr {[average_clock_arrival $flops] - $lead}]
    set ranked {}
    foreach net $taps {
        if {[net_loads $net] >= 8} continue
        lassign [pin_location [net_driver $net]] dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        set guess [expr {[pin_clock_arrival [net_driver $net]] + 0.0004 * $distance}]
        lappend ranked [list $net $guess [expr {abs($guess - $target)}]]
    }
    set candidates {}
    foreach entry [lrange [lsort -real -index 2 $ranked] 0 7] { lappend candidates [lindex $entry 0] }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 3] {
        if {[lsearch -exact $candidates [lindex $entry 0]] < 0} { lappend candidates [lindex $entry 0] }
    }

    # Each tap and size is timed, and the miss is read against the strip's arrival of the moment,
    # since a branch near the root moves the strip's flops too. A lead short of the one asked for
    # costs a hold buffer on most SRAM inputs, so the choice is the smallest lead that is at least
    # that, up to the tolerance over it, and otherwise the nearest.
    set best ""
    set best_short ""
    foreach net $candidates {
        $input disconnect
        $input connect $net
        foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {[pin_clock_arrival [lindex $pins 0]] - [average_clock_arrival $flops] + $lead}]
            if {$miss <= 0 && $miss >= -$tolerance && ($best eq "" || $miss > [lindex $best 2])} {
                set best [list $net $cell $miss]
            }
            if {$best_short eq "" || abs($miss) < abs([lindex $best_short 2])} {
                set best_short [list $net $cell $miss]
            }
        }
    }
    if {$best eq ""} { set best $best_short }
    lassign $best net cell miss
    $input disconnect
    $input connect $net
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    return "tap [$net getName], $cell, miss [format %.3f $miss] ns"
}

proc hang_sram_clocks {port lead tolerance} {
    set block [ord::get_db_block]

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

    # one buffer for each lane, in the middle of its SRAMs' clock pins
    set buffers [dict create]
    dict for {lane pins} $lanes {
        set x 0
        set y 0
        foreach iterm $pins {
            lassign [pin_location $iterm] px py
            incr x $px
            incr y $py
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_buf$lane]
        $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block sram_clock$lane]
        $branch setSigType CLOCK
        [$buffer findITerm X] connect $branch
        foreach iterm $pins { $iterm connect $branch }
        dict set buffers $lane $buffer
    }
    global_connect

    # A branch on a net near the root loads the tree that the strips hang on too, so each miss is
    # read against the strip's arrival of the moment, and the lanes are tuned again with all
    # branches in place.
    set results {}
    foreach pass {1 2} {
        set results {}
        dict for {lane pins} $lanes {
            set result [tune_sram_branch [dict get $buffers $lane] $pins [strip_flops $lane] $lead $taps $tolerance]
            lappend results "lane $lane, pass $pass: $result"
        }
    }
    estimate_parasitics -placement
    return $results
}

# mean clock arrival at the registers, slow corner, as the port budgets count from it
proc register_mean_arrival {} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        set total [expr {$total + [pin_clock_arrival $clock]}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

# Leaves whose registers, mostly of the given pattern, are clocked later than the mean by more
# than the tolerance take their input one level nearer the root, where that net has room and
# the move does not overshoot.
proc pull_up_late_leaves {pattern tolerance} {
    set block [ord::get_db_block]
    set mean [register_mean_arrival]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        dict lappend leaves [[$clock getNet] getName] $clock
    }
    set moved 0
    dict for {name clocks} $leaves {
        set net [$block findNet $name]
        if {[llength $clocks] * 2 < [net_loads $net]} continue
        set arrival [average_pin_arrival $clocks]
        if {$arrival - $mean <= $tolerance} continue
        set leaf_buffer [net_driver $net]
        if {$leaf_buffer eq "NULL" || ![is_buffer [$leaf_buffer getInst]]} continue
        set input [[$leaf_buffer getInst] findITerm A]
        set parent_driver [net_driver [$input getNet]]
        if {$parent_driver eq "NULL" || ![is_buffer [$parent_driver getInst]]} continue
        set grandparent [[[$parent_driver getInst] findITerm A] getNet]
        if {[net_driver $grandparent] eq "NULL" || [net_loads $grandparent] >= 8} continue
        set parent [$input getNet]
        $input disconnect
        $input connect $grandparent
        estimate_parasitics -placement
        set after [average_pin_arrival $clocks]
        if {$after < $mean - $tolerance || $after >= $arrival} {
            $input disconnect
            $input connect $parent
            estimate_parasitics -placement
            continue
        }
        incr moved
    }
    return [format "%d of %d leaves moved, mean arrival %.3f ns" $moved [dict size $leaves] $mean]
}

proc average_pin_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [pin_clock_arrival $iterm]}]
    }
    return [expr {$total / max(1, [llength $iterms])}]
}

# A buffer beside a clock pin, driving the tree's root net in place of the pin. The net from the
# pin to the tree's root buffer at the spine is over a millimetre of non-default-rule wire, which
# the chip's clock driver would otherwise see as the pin's load. The new net keeps the root's rule.
proc buffer_clock_pin {port cell name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set tree [odb::dbNet_create $block ${name}_net]
    $tree setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $tree setNonDefaultRule [$net getNonDefaultRule] }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tree
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $tree
    return [format "%s at (%.2f, %.2f) um drives %d loads of %s" $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads] $port]
}
