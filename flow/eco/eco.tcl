# ECO on a copy of a routed level: the change's netlist edits, then incremental routing
set stage_input $::env(OUT)/start.odb
if {$::env(ECO_LEVEL) eq "top"} {
  source flow/top/corners.tcl
  read_constraints
  set eco_layers Metal2-Metal5
  set eco_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
} else {
  source flow/load_corners.tcl
  set reports $out/reports
  set eco_layers $signal_layers
  set eco_fillers $filler_cells
}
set eco_kind $::env(ECO_KIND)
if {$eco_kind ni {metal-only cells}} {
  error "ECO: kind $eco_kind, expected metal-only or cells"
}
source flow/eco/edits.tcl
set block [ord::get_db_block]
set start_cells [eco_cell_record]

# The metal fill comes out before the change is routed, and the level's own fill stage lays it
# again after it, with the same rules and keep-outs, so that it keeps its distance from the new
# wires. Fill that no new wire comes near comes back in the same place.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "ECO: [llength $fills] fill shapes taken out"

# Every start cell is locked while the new ones are legalized, so only those move.
if {$eco_kind eq "cells"} {
  remove_fillers
  set start_status {}
  foreach inst [$block getInsts] {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# edits
global_route -start_incremental
if {[file exists $::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
}
if {$eco_kind eq "cells"} {
  detailed_placement
  foreach {inst status} $start_status {
    $inst setPlacementStatus $status
  }
  foreach inst $eco_added {
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  global_connect
}
puts "ECO: [llength $eco_added] cells added, [llength $eco_touched] nets touched"

# The touched nets lose their wires, so the router lays them anew on fresh guides.
foreach net $eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# routing
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_violations.rpt -verbose 1
set markers [finish_routing]

if {$eco_kind eq "cells"} {
  filler_placement $eco_fillers
  check_placement -verbose
}
global_connect

# A metal-only change must leave every cell as it found it.
if {$eco_kind eq "metal-only" && [eco_cell_record] ne $start_cells} {
  error "ECO: a metal-only change moved, added or removed cells"
}

set summary [open $reports/eco_summary.txt w]
puts $summary "kind $eco_kind, [llength $eco_added] cells added, [llength $eco_touched] nets touched"
puts $summary "router violations after the ECO's routing: $markers"
foreach net $eco_touched {
  puts $summary "touched [$net getName]"
}
close $summary

# The level's own metal fill stage reads fill.odb, and its final stage the fill stage's output.
save_stage fill
