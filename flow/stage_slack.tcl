# Slack of chosen endpoints as the flow estimates it at one stage, at the slow corner
# env: STAGE (place, cts, groute or final), ENDPOINTS (a file of endpoint pins, one a line), SLACK_OUT
set stage $::env(STAGE)
set stage_input $::env(OUT)/$stage.odb
# Placement is timed on the ideal clock, as the placer sees it; later stages on the built tree.
set ::clock_tree_built [expr {$stage ne "place"}]
source flow/load_corners.tcl
switch $stage {
  place - cts { estimate_parasitics -placement }
  groute {
    # the stage's own estimate: the global routes are made again from the saved placement, as the
    # stage made them, with the same adjustments
    foreach {layer share} $route_adjustments {
      set_global_routing_layer_adjustment $layer $share
    }
    set_routing_layers -signal $signal_layers -clock $signal_layers
    global_route
    estimate_parasitics -global_routing
  }
  final { read_spef $out/final.spef }
}
set channel [open $::env(ENDPOINTS)]
set ends [split [string trim [read $channel]] "\n"]
close $channel
set result [open $::env(SLACK_OUT) w]
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} { set pin [get_ports -quiet $end] }
  if {$pin eq ""} { error "stage_slack: no pin or port $end" }
  set path [sta::find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1]
  if {[llength $path] == 0} { error "stage_slack: no setup path to $end" }
  puts $result [format "%s\t%.3f" $end [expr {1e9 * [[lindex $path 0] slack]}]]
}
close $result
