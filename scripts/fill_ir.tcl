# Static IR drop and segment currents of one level, with every instance's power from a table

foreach lef $::env(FILL_IR_LEFS) {
  read_lef $lef
}
read_def $::env(FILL_IR_DEF)

# instance power
set power_file [open $::env(FILL_IR_POWER)]
while {[gets $power_file line] >= 0} {
  lassign [split $line "\t"] name watts
  set power($name) $watts
}
close $power_file

set missing {}
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists power($name)]} {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power($name)
  set total [expr {$total + $power($name)}]
}
if {[llength $missing] > 0} {
  puts "error: [llength $missing] instances have no power, such as [lindex $missing 0]"
  exit 1
}
puts [format "power set: %d instances, %.6e W" [array size power] $total]

# solve both nets
set_pdnsim_net_voltage -net VDD -voltage $::env(FILL_IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(FILL_IR_OUT)/ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(FILL_IR_SOURCES)/$net.vsrc \
    -voltage_file $::env(FILL_IR_OUT)/ir/$net.voltage.csv \
    -enable_em -em_outfile $::env(FILL_IR_OUT)/ir/$net.current.csv
}
