# Metal fill of the routed tile (runs/fill_plan_2_5.rst)
#
# Metal1 to Metal5 by flow/fill_shapes.py with the tile's rules file, kept further from the clock
# nets and from the nets of the paths nearest the speed grade's bound; TopMetal1 and TopMetal2 in
# bands that leave lanes for the straps that the top lays over its four tiles
# (flow/tile_fill_lanes.tcl, written by scripts/fill_lanes.py from the top's grid).
set stage_input $::env(OUT)/fill.odb
source flow/load_corners.tcl
source flow/extraction.tcl
source flow/metal_fill_lib.tcl
source flow/tile_fill_lanes.tcl

set block [ord::get_db_block]
if {[llength [$block getFills]]} { error "metal fill: the input already holds fill" }

# The flow's own extraction, for the nets of the paths nearest the bound.
extract_routed $rcx_rules $out/metal_fill_input.spef
read_corner_parasitics $out/metal_fill_input.spef {slow 1.12 fast 0.88}
file delete $out/metal_fill_input.spef

fill_keepout_begin $out/metal_fill_keepout.txt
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
fill_metal_layers $out/fill.def $fill_rules $out/metal_fill_keepout.txt \
  [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]

# TopMetal1 and TopMetal2
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
foreach layer {TopMetal1 TopMetal2} {
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { incr shapes }
      }
    }
  }
  if {$shapes} { error "metal fill: the tile holds $shapes $layer shapes, which the lanes do not allow for" }
}
set edge $fill_tm_outline
set region [list $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]]
tm_band_fill TopMetal1 x [dict get $tile_fill_lanes TopMetal1] $region {}
tm_band_fill TopMetal2 y [dict get $tile_fill_lanes TopMetal2] $region {}

fill_report $out/reports/metal_fill.txt
save_stage metal_fill
