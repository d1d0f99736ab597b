# Setup slack of the drivers that repair buffered, with those buffers taken out again

set stage_input $::env(CAUSES_DB)
source flow/top/corners.tcl
read_constraints
set_propagated_clock [all_clocks]

set names {}
set roots {}
set channel [open $::env(CAUSES_ROWS)]
gets $channel header
set columns [split $header \t]
while {[gets $channel line] >= 0} {
    set row [dict create {*}[concat {*}[lmap column $columns value [split $line \t] { list $column $value }]]]
    lappend names [dict get $row instance]
    dict set roots [dict get $row root] 1
}
close $channel

# remove_buffers strips every buffer of the design when given none
if {[llength $names] == 0} {
    error "no repair buffers listed"
}
remove_buffers {*}$names
estimate_parasitics -placement

set out [open $::env(CAUSES_SLACK) w]
puts $out "pin\tslack_ns"
foreach root [dict keys $roots] {
    if {[string match PIN/* $root]} {
        set pin [get_ports [string range $root 4 end]]
    } else {
        set pin [get_pins $root]
    }
    set slack [get_property $pin slack_max]
    puts $out "$root\t[expr {$slack eq "INF" || abs($slack) > 1e6 ? "INF" : [format %.3f $slack]}]"
}
close $out
