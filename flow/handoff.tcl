# Hand-off views of the routed design: the abstract, or the timing model of one corner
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

# The abstract closes the signal layers over the whole block, so the top never
# routes across it, and keeps the real shapes in a band along the edge, where the
# pins are reached. The Metal5 straps stay as they are and are the supply pins, so
# the top can route between them.
if {$view eq "lef"} {
  read_db $out/final.odb
  write_block_abstract $handoff/$design.lef $abstract_edge
  exit
}

# One corner alone is loaded, since a session with several gives every view the slow
# corner's clock-to-output. The constraints leave out the port drivers, which the
# model would otherwise count into every arc.
read_liberty $::env(VIEW_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $out/final.odb
set port_drivers 0
set clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/final.spef
write_timing_model -library_name ${design}_$view $handoff/${design}_$view.lib
