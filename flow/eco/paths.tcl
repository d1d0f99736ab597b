# Timing of the paths through a change's nets, on the changed top's extracted parasitics

set stage_input $::env(OUT)/final.odb
source flow/top/corners.tcl
read_constraints
read_spef $out/final.spef

# the touched nets of the change, tie nets of unused spare pins aside
set channel [open $reports/eco_summary.txt]
set nets {}
foreach line [split [read $channel] \n] {
    if {[regexp {^touched (\S+)$} $line -> name] && ![string match spare_tie_* $name]} {
        lappend nets $name
    }
}
close $channel
if {![llength $nets]} {
    error "paths: no touched nets in $reports/eco_summary.txt"
}

# worst setup at the slow corner and worst hold at the fast corner through each net
set summary [open $reports/eco_paths.txt w]
puts $summary [format "%-36s %12s %12s" net "setup slow" "hold fast"]
foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "paths: no net $name"
    }
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set file $reports/eco_path_${delay}.txt
        report_checks -through $net -path_delay $delay -corner $corner -digits 3 > $file
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
            lappend slacks [format "%+.3f" $slack]
        } elseif {[regexp {No paths found} $text]} {
            lappend slacks "no path"
        } else {
            error "paths: no slack for $name ($delay, $corner)"
        }
        file delete $file
    }
    puts $summary [format "%-36s %12s %12s" $name {*}$slacks]
}
close $summary

# the worst path of each kind, whole
report_checks -through [get_nets $nets] -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $reports/eco_setup_slow.txt
report_checks -through [get_nets $nets] -path_delay min -corner fast -digits 3 -fields {slew cap fanout} > $reports/eco_hold_fast.txt

# The change must leave no setup or hold miss at either corner.
set misses [lsearch -all -inline -regexp [report_corners eco] {WNS -}]
if {[llength $misses]} {
    error "paths: the changed layout misses timing: [join $misses {; }]"
}
