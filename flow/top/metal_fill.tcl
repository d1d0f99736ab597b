# tof3_top metal fill (runs/fill_plan_2_5.rst)
#
# Metal1 to Metal5 by flow/fill_shapes.py with the top's rules file, outside the tiles (each fills
# itself) and, on Metal1 to Metal4, outside the SRAMs (their own layouts are dense there), kept
# further from the clock nets and from the nets of the paths nearest the speed grade's bound.
# TopMetal1 and TopMetal2 in the bands between the top's supply straps, outside the tiles, whose
# own TopMetal fill leaves lanes for those straps; scripts/fill_lanes.py holds the straps to the
# lanes that the tile was filled with.

# settings
# Metal1 to Metal5 as flow/top/fill_rules.json gives them, 0.45 um from the tiles' and the SRAMs'
# outlines (the tile's own fill keeps 1 um inside its outline).
set fill_rules flow/top/fill_rules.json
set fill_macro_space 0.45
# Clock nets: no fill within 1 um on their own layer, nor right over or under them.
set fill_clock_space 1.0
set fill_clock_adjacent 0.0
# Nets of the paths under 1.2 ns of setup slack at the slow corner in the flow's extraction (the
# speed grade's bound is 0.756 ns at the operating clock): the same keep-out.
set fill_critical_slack 1.2
set fill_critical_skip {scan_en}
set fill_critical_space 1.0
set fill_critical_adjacent 0.0
# TopMetal fill stays 3.05 um inside the die, so that the chip's own TopMetal may come up to the
# outline; a supply shape 100 um long or more is a strap.
set fill_tm_outline 3.05
set fill_strap_length 100.0

set stage_input $::env(OUT)/fill.odb
source flow/top/corners.tcl
read_constraints
source flow/metal_fill_lib.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[llength [$block getFills]]} { error "metal fill: the input already holds fill" }

# the straps over the tiles lie in the tile's fill lanes
set lanes_check [exec python3 scripts/fill_lanes.py $out/fill.def --tile tof3_tile \
                   --tile-lef [lsearch -inline -glob $::env(MACRO_LEFS) */tof3_tile.lef] \
                   --check flow/tile_fill_lanes.tcl]
puts $lanes_check

# The flow's own extraction, for the nets of the paths nearest the bound.
extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules $out/metal_fill_input.spef
read_corner_parasitics $out/metal_fill_input.spef {slow 1.12 fast 0.88}
file delete $out/metal_fill_input.spef

set metal_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} { lappend metal_layers [$tech findLayer $name] }
set grow [ord::microns_to_dbu $fill_macro_space]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tof3_tile"} {
        lappend tiles $inst
    } elseif {[string match RM_IHPSG13_1P_* $master]} {
        lappend srams $inst
    }
}
if {[llength $tiles] != 4 || [llength $srams] != 6} {
    error "metal fill: expected 4 tiles and 6 SRAMs, found [llength $tiles] and [llength $srams]"
}

fill_keepout_begin $out/metal_fill_keepout.txt
foreach inst $tiles {
    set box [$inst getBBox]
    foreach layer $metal_layers {
        fill_keepout_box $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
}
foreach inst $srams {
    set box [$inst getBBox]
    foreach layer [lrange $metal_layers 0 3] {
        fill_keepout_box $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
}
set clock_segments 0
foreach net [fill_clock_nets] {
    incr clock_segments [fill_keepout_net $net $fill_clock_space $fill_clock_adjacent]
}
set critical_segments 0
foreach net [fill_critical_nets slow $fill_critical_slack $fill_critical_skip] {
    if {[$net getSigType] eq "CLOCK"} continue
    incr critical_segments [fill_keepout_net $net $fill_critical_space $fill_critical_adjacent]
}
fill_keepout_end
puts "metal fill: keep-out around $clock_segments clock wire segments and $critical_segments critical ones"

# Metal1 to Metal5, on the fill stage's DEF, which is this stage's input
set sram_gds {}
foreach lef $::env(MACRO_LEFS) {
    if {[string match */RM_IHPSG13_1P_* $lef]} {
        lappend sram_gds $::env(PLATFORM_DIR)/gds/[file rootname [file tail $lef]].gds
    }
}
fill_metal_layers $out/fill.def $fill_rules $out/metal_fill_keepout.txt \
    [concat [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds] $sram_gds]

# TopMetal1 and TopMetal2: the long supply shapes are the straps and the ring's sides along them,
# every other shape of the layer is an obstacle, and so is each tile.
set die [$block getDieArea]
set edge $fill_tm_outline
set region [list [expr {[ord::dbu_to_microns [$die xMin]] + $edge}] [expr {[ord::dbu_to_microns [$die yMin]] + $edge}] \
                 [expr {[ord::dbu_to_microns [$die xMax]] - $edge}] [expr {[ord::dbu_to_microns [$die yMax]] - $edge}]]
foreach {layer axis} {TopMetal1 x TopMetal2 y} {
    set blocked {}
    set short {}
    set obstacles {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via_layers {}
                    if {[$box getTechVia] ne "NULL"} {
                        foreach via_box [[$box getTechVia] getBoxes] {
                            lappend via_layers [[$via_box getTechLayer] getName]
                        }
                    }
                    if {$layer ni $via_layers} continue
                } elseif {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x1 [ord::dbu_to_microns [$box xMin]]
                set y1 [ord::dbu_to_microns [$box yMin]]
                set x2 [ord::dbu_to_microns [$box xMax]]
                set y2 [ord::dbu_to_microns [$box yMax]]
                if {$axis eq "x" && $y2 - $y1 >= $fill_strap_length} {
                    lappend blocked [list $x1 $x2]
                } elseif {$axis eq "y" && $x2 - $x1 >= $fill_strap_length} {
                    lappend blocked [list $y1 $y2]
                } else {
                    lappend short [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    # a short shape across a strap (a via or a pin) is that strap's; the rest are obstacles
    foreach box $short {
        lassign $box x1 y1 x2 y2
        lassign [expr {$axis eq "x" ? [list $x1 $x2] : [list $y1 $y2]}] low high
        set inside 0
        foreach range $blocked {
            if {$low >= [lindex $range 0] - 1e-6 && $high <= [lindex $range 1] + 1e-6} { set inside 1; break }
        }
        if {!$inside} { lappend obstacles $box }
    }
    foreach inst $tiles {
        set box [$inst getBBox]
        lappend obstacles [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    # no TopMetal1 fill right over the clock and critical wires on Metal5
    if {$layer eq "TopMetal1"} {
        lappend obstacles {*}$::fill_topmetal_obstacles
    }
    puts "metal fill: $layer [llength $blocked] straps, [llength $obstacles] obstacles"
    tm_band_fill $layer $axis [lsort -unique $blocked] $region $obstacles
}

fill_report $reports/metal_fill.txt
save_stage metal_fill
