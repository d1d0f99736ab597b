# Scan flops and chains of tof3_top
#
# Chains 0 to 3 run from scan_in[t] through a share of the top's clk flops into tile t's own chain,
# whose end is already wired to scan_out[t]. Chain 4 holds the cfg_clk flops alone.

set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "scan: no cell $name" }
    return $master
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# Every flop becomes its scan twin under the same name, with its enable on scan_en and its scan
# input left open until the chains are stitched. The twin has two more pins, so the instance is
# made anew rather than swapped.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set name [$inst getName]
        $inst rename "${name}__plain"
        set twin [odb::dbInst_create $block [find_master [dict get $::scan_twins $master]] $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
        odb::dbInst_destroy $inst
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    return $swapped
}

proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A boustrophedon over bands of the die keeps neighbours in a chain close to each other.
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The first stage of a synchronizer may not end a chain, since it would then drive a port or a
# tile pin besides its second stage.
proc avoid_synchronizer_end {chain} {
    set last [lindex $chain end]
    if {[string match *stage1* [$last getName]] && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

# A net that nothing reads goes, with the cells that drive only it. The tie that held scan_out[4]
# low sits behind a buffer whose net keeps the port's name, which would read as a second driver.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getId] != [$net getId]} return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}

proc link_chain {chain first_net} {
    set previous $first_net
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    return $previous
}

proc stitch_scan_chains {band} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {int($band * $dbu)}]

    # chains 0 to 3: cut the clk flops into four runs, and give each run to the tile that lies
    # nearest its end
    set flops [serpentine [scan_flops_of clk] $band]
    set count [llength $flops]
    set runs {}
    for {set run 0} {$run < 4} {incr run} {
        lappend runs [lrange $flops [expr {$run * $count / 4}] [expr {($run + 1) * $count / 4 - 1}]]
    }
    set free {0 1 2 3}
    set lengths {}
    foreach run $runs {
        lassign [centre [lindex $run end]] x y
        set best ""
        foreach tile $free {
            lassign [centre [$block findInst u_tile$tile]] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tile
                set best_distance $distance
            }
        }
        set free [lsearch -all -inline -not $free $best]
        set chain [avoid_synchronizer_end $run]
        set tile_input [[$block findInst u_tile$best] findITerm scan_in]
        $tile_input disconnect
        $tile_input connect [link_chain $chain [port_net scan_in\[$best\]]]
        lappend lengths "$best:[llength $chain]"
    }

    # chain 4: the cfg_clk flops, ending on scan_out[4] in place of its tie
    set chain [avoid_synchronizer_end [serpentine [scan_flops_of cfg_clk] $band]]
    set output [$block findBTerm scan_out\[4\]]
    set tied [$output getNet]
    set last [link_chain $chain [port_net scan_in\[4\]]]
    $output connect $last
    remove_dead_net $tied
    lappend lengths "4:[llength $chain]"
    return $lengths
}
