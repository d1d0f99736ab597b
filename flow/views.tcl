# Hand-off views of the placed tile: the abstract, or the timing model of one corner
source $::env(FLOW_CONFIG)
set out $::env(OUT)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The abstract keeps each shape of metal as it is, with the Metal5 straps as the
# supply pins, so the top can route between them.
if {$view eq "lef"} {
  read_db $out/place.odb
  write_abstract_lef $out/views/$design.lef
  exit
}

# One corner alone is loaded, since a session with several gives every view the slow
# corner's clock-to-output. The constraints leave out the port drivers, which the
# model would otherwise count into every arc.
read_liberty $::env(VIEW_LIB)
read_db $out/place.odb
set port_drivers 0
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view $out/views/${design}_$view.lib
