# Scan: flops become scan flops, then one chain is stitched by location
set stage_input $::env(OUT)/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# A new instance takes each flop's place and name, because the scan twin has more
# pins than the plain flop and cannot simply take over its master.
set flops {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [find_master [dict get $scan_twins $plain]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $scan_enable
  lappend flops $twin
}
puts "scan: [llength $flops] flops replaced by scan flops"

# a first placement gives the flops their places for stitching
global_placement -density $place_density

# Columns run from the scan input's side to the scan output's side, up one column
# and down the next. Their count is even, so the chain ends near the bottom edge.
proc pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set from_left [expr {[pin_x $scan_in_port] <= [pin_x $scan_out_port]}]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set column_count [expr {max(2, 2 * int(round($core_width / (2.0 * [ord::microns_to_dbu $scan_column_width]))))}]
set column_dbu [expr {int(ceil(double($core_width) / $column_count))}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set column [expr {($x - [$core xMin]) / $column_dbu}]
  if {!$from_left} { set column [expr {-$column}] }
  lappend keyed [list $column $y [$flop getName] $flop]
}
set ordered {}
set columns [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
set upward 1
foreach column $columns {
  set members [lsearch -all -inline -index 0 -integer $keyed $column]
  set members [lsort -integer -index 1 [lsort -index 2 $members]]
  if {!$upward} { set members [lreverse $members] }
  foreach item $members { lappend ordered [lindex $item 3] }
  set upward [expr {!$upward}]
}

# A chain must never end on the first stage of a synchronizer, so the last flop that
# is none moves to the end.
proc never_last {flop} {
  foreach pattern $::scan_never_last {
    if {[string match $pattern [$flop getName]]} { return 1 }
  }
  return 0
}
set index [expr {[llength $ordered] - 1}]
while {$index > 0 && [never_last [lindex $ordered $index]]} {
  incr index -1
}
set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

# stitch
proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
    $q connect $net
  }
  return $net
}
set previous [[$block findBTerm $scan_in_port] getNet]
foreach flop $ordered {
  [$flop findITerm SCD] connect $previous
  set previous [output_net $flop]
}

# The scan output leaves its tie for the last flop, and the port buffer that carried
# the tie goes with its net once nothing else reads it.
set out_term [$block findBTerm $scan_out_port]
set tie_net [$out_term getNet]
$out_term disconnect
$out_term connect $previous
if {$tie_net ne "NULL" && $tie_net ne ""} {
  set readers [llength [lsearch -all [lmap iterm [$tie_net getITerms] { $iterm isInputSignal }] 1]]
  if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
}
puts "scan: one chain of [llength $ordered] flops in $column_count columns from $scan_in_port to $scan_out_port, ending at [[lindex $ordered end] getName]"

save_stage scan
