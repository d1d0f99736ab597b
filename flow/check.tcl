# Checks that stop the flow, for one set of constraints on the placed design:
# constraints in every mode, and placement, supplies and scan under the flow's own

proc finish_checks {mode figures failures} {
  set name $::env(OUT)/reports/check_$mode
  file delete $name.failed.txt
  set summary [open $name.txt w]
  foreach line $figures { puts $summary $line }
  foreach failure $failures {
    puts $summary "FAIL $failure"
    puts "FAIL $failure"
  }
  close $summary
  if {[llength $failures]} {
    file rename -force $name.txt $name.failed.txt
    error "[llength $failures] checks failed in $mode mode"
  }
  puts "checks passed in $mode mode"
}

# Every query of the constraints that finds nothing is recorded.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::checked_QUERY {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
set stage_input $::env(OUT)/place.odb
set stage_sdc $::env(CHECK_SDC)
set mode [string range [file extension [file rootname $stage_sdc]] 1 end]
source flow/load.tcl
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}

set failures {}
set figures {}
set block [ord::get_db_block]

# constraints
lappend figures "constraints that match nothing: [llength $unmatched]"
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}
set report $::env(OUT)/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  lappend failures "check_setup: [lindex [split $setup_text \n] 0]"
}

# placed timing in this mode, for the record
estimate_parasitics -placement
lappend figures [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
lappend figures [format "hold WNS %.3f ns (ideal clock)" [sta::worst_slack -min]]
report_register_groups $::env(OUT)/reports/groups_$mode.txt

# The layout is judged once, under the flow's own constraints.
if {$stage_sdc ne $sdc_file} {
  finish_checks $mode $figures $failures
  exit
}

# placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      incr open_supplies
      if {$open_supplies <= 5} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
lappend figures "unconnected supply pins: $open_supplies"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# scan: every flop is a scan flop, in one chain from the scan input to the output
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend failures "flop [$inst getName] was never swapped for its scan twin"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}

# Loads reached from a net through buffers and inverter pairs: scan inputs and the
# scan output port. Repair may split a flop's output over such cells.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $cell]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $cell]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $::scan_out_port && !$inverted} { lappend found port }
  }
  return $found
}
set loads [scan_loads [[$block findBTerm $scan_in_port] getNet]]
set chain 0
while {[llength $loads] == 1 && $loads ne "port" && $chain <= $scan_flops} {
  incr chain
  set loads [scan_loads [[$loads findITerm Q] getNet]]
}
lappend figures "scan flops in the chain: $chain of $scan_flops"
if {$loads ne "port" || $chain != $scan_flops} {
  lappend failures "scan chain holds $chain of $scan_flops scan flops and does not end at $scan_out_port"
}

finish_checks $mode $figures $failures
