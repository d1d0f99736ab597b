# Hand-off views of the routed tile: abstract, netlists, mode constraints or one corner's timing model
source $::env(FLOW_CONFIG)
source $::env(ROUTE_CONFIG)
source $::env(LAYOUT_HOOKS)
set out $::env(OUT)
set handoff $out/handoff
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# abstract
# The abstract closes the signal layers over the whole block, so the top never
# routes across it, and keeps the real shapes in a band along the edge, where the
# pins are reached. The Metal5 straps stay as they are and are the supply pins, so
# the top can route between them.
# The abstract leaves out the fill. Metal1 to Metal5 fill lies 2.5 um or more inside the outline,
# under the obstructions that close the block beyond the 2 um edge band, so the abstract is that of
# the routed layout. The top lays its TopMetal supply straps over the tile in lanes that the
# TopMetal fill keeps clear (flow/tile_fill_lanes.tcl, held to the top's grid by
# scripts/fill_lanes.py in the top's fill stage), and routes no signal above Metal5. An obstruction
# over the TopMetal fill would make the top's grid generator cut those straps at the tile, which
# then has no supply.
if {$view eq "lef"} {
  read_db $out/final.odb
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
    incr removed
  }
  puts "handoff: $removed fill shapes left out of the abstract"
  write_block_abstract $handoff/$design.lef $abstract_edge
  drop_version_line $handoff/$design.lef
  exit
}

# netlists
# The logical netlist leaves out the cells that carry no logic: fill, decap, tap and
# antenna diodes. Tie cells drive constant nets and stay. The physical netlist keeps
# every cell and the supply connections.
if {$view eq "netlist"} {
  read_liberty $::env(STDCELL_LIB)
  read_db $out/final.odb
  set physical_masters {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match sg13g2_decap_* $master]} {
      lappend physical_masters $master
    }
  }
  puts "physical cells: $physical_masters"
  write_verilog -remove_cells $physical_masters $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_physical.v
  exit
}

read_liberty $::env(VIEW_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $out/final.odb
set clock_tree_built 1

# constraints of each mode, at the slow corner
# The port budgets take their reference register from the clock arrivals, so the
# parasitics are read before the constraints.
if {$view in {func shift}} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $out/final.spef
  read_sdc constraints/$design.$view.sdc
  write_sdc -digits 6 $handoff/${design}_$view.sdc
  drop_version_line $handoff/${design}_$view.sdc
  exit
}

# timing model of one corner
# One corner alone is loaded, since a session with several gives every view the slow
# corner's clock-to-output. The constraints leave out the port drivers, which the
# model would otherwise count into every arc. The parasitics follow the constraints,
# because a load set after them is timed wrongly until they are read again.
set port_drivers 0
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
# Sign-off scales the extracted wire capacitance at each corner (VIEW_CAP_SCALE), so the model
# reads a copy of the SPEF with that scale in its unit. The SPEF handed off stays the extraction.
set channel [open $out/final.spef]
set parasitics [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $::env(VIEW_CAP_SCALE) PF" parasitics]} {
  error "handoff: no *C_UNIT 1 PF line in $out/final.spef"
}
set scaled $handoff/parasitics_$view.spef
set channel [open $scaled w]
puts -nonewline $channel $parasitics
close $channel
read_spef $scaled
file delete $scaled
write_timing_model -library_name ${design}_$view $handoff/${design}_$view.lib
drop_version_line $handoff/${design}_$view.lib
