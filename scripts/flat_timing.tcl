# Flat timing of the macro at one corner, with the hardened tiles expanded from their own netlist and parasitics

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting FLAT_CORNER slow]
set design [setting FLAT_DESIGN tof_top]
set run [setting FLAT_RUN build/signoff_top_full]
# A run of the tile alone sets FLAT_BLOCKS to nothing.
set blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : {u_tile0 u_tile1 u_tile2 u_tile3}}]
set block_run [setting FLAT_BLOCK_RUN build/signoff_tile_full]
set sdc [setting FLAT_SDC constraints/$design.func.sdc]
set out [setting FLAT_OUT build/flat]/$corner
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]

# corner views
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set views {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C parasitics slow_1p08V_125C}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C parasitics fast_1p32V_m40C}
}
if {![dict exists $views $corner]} {
    puts "$corner FAIL no such corner, only [dict keys $views]"
    exit 1
}
set view [dict get $views $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[dict get $view cells].lib]
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $platform/lib/${memory}_[dict get $view memories].lib
}
set netlist [setting FLAT_NETLIST $run/layout/final.v]
set parasitics [setting FLAT_SPEF $run/parasitics/[dict get $view parasitics].spef]
set block_netlist [setting FLAT_BLOCK_NETLIST $block_run/layout/final.v]
set block_parasitics [setting FLAT_BLOCK_SPEF $block_run/parasitics/[dict get $view parasitics].spef]

set inputs [concat $libraries [list $netlist $parasitics $sdc]]
if {[llength $blocks]} { lappend inputs $block_netlist $block_parasitics }
set missing [lmap file $inputs { if {[file exists $file]} continue; set file }]
file mkdir $out
if {[llength $missing]} {
    set channel [open $out/summary.txt w]
    foreach file $missing {
        puts "$corner FAIL missing $file"
        puts $channel "$corner FAIL missing $file"
    }
    close $channel
    exit 1
}
set failures {}
set summary {}

if {[catch {

# netlists
foreach library $libraries { read_liberty $library }
if {[llength $blocks]} { read_verilog $block_netlist }
read_verilog $netlist
link_design $design

proc read_parasitics {} {
    foreach instance $::blocks { read_spef -path $instance $::block_parasitics }
    read_spef $::parasitics
}
read_parasitics

# constraints
# The SDC measures its port budgets from the propagated clock arrival, so the tree must count as
# built before it is read. A load set by the SDC reaches the nets' reduced models only once the
# parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# annotation
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
if {[regexp -all {Found \d+} $annotation] != 2} { error "cannot read report_parasitic_annotation" }

# A driver whose net has no load carries nothing, and the sign-off leaves such nets out too.
set section ""
set unloaded {}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "bare" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [list $name]]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set own 1
        } else {
            set net [get_nets -quiet [list $name]]
            set own 0
        }
        if {$section eq "bare" && [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == $own} {
            lappend unloaded $name
        } else {
            lappend unannotated $name
        }
    }
}
if {[llength $unloaded]} { puts "note: [llength $unloaded] drivers without loads and without parasitics, such as [lindex $unloaded 0]" }
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] drivers without full parasitics, such as [lindex $unannotated 0], see $out/annotation.rpt"
}

# path groups
# Each group is named by its start and end registers, so that they stay apart. Paths from and to
# ports, and other crossings between the top and the tiles, stay in their clock's group.
set own_registers {}
set block_registers {}
foreach cell [all_registers -cells] {
    if {[lindex [split [get_full_name $cell] /] 0] in $blocks} {
        lappend block_registers $cell
    } else {
        lappend own_registers $cell
    }
}
proc cells_named {cells patterns} {
    lmap cell $cells {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set cell
    }
}
if {[llength $blocks]} {
    set block_inputs [get_pins [concat {*}[lmap instance $blocks { list $instance/bc_* $instance/vx_* }]]]
    set block_outputs [get_pins [lmap instance $blocks { string cat $instance/pr_* }]]
    set broadcast_from [cells_named $own_registers {u_bcast.* u_in_stage.vx_*}]
    set register_names [dict create {*}[concat {*}[lmap cell $block_registers { list [get_full_name $cell] 1 }]]]
    set broadcast_to [lmap cell [get_fanout -from $block_inputs -endpoints_only -only_cells -flat] {
        if {![dict exists $register_names [get_full_name $cell]]} continue; set cell
    }]
    set gather_from [get_fanin -to $block_outputs -startpoints_only -only_cells -flat]
    set gather_to [cells_named $own_registers {u_reduce.gather_*}]
    set groups [dict create \
        broadcast [list $broadcast_from $broadcast_to] \
        gather [list $gather_from $gather_to] \
        tile [list $block_registers $block_registers] \
        top [list $own_registers $own_registers]]
} else {
    set groups [dict create internal [list $own_registers $own_registers]]
}
dict for {name ends} $groups {
    lassign $ends from to
    if {![llength $from] || ![llength $to]} {
        lappend failures "group $name has no [expr {[llength $from] ? {end} : {start}}] registers"
        continue
    }
    group_path -name $name -from $from -to $to
}

# slack by group
set names [concat [dict keys $groups] [lsort [lmap group [sta::path_group_names] {
    if {[dict exists $groups $group] || $group eq "unconstrained"} continue; set group
}]]]
foreach group $names {
    set figures {}
    foreach side {max min} check {setup hold} {
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
            set slack [$end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} {
            lappend figures "$check none"
            if {[dict exists $groups $group]} { lappend failures "group $group: no $check paths" }
            continue
        }
        set worst [expr {$worst * 1e9}]
        lappend figures [format "%s %+.3f ns %d endpoints" $check $worst [llength $ends]]
        if {$worst < 0} { lappend failures [format "group %s: %s slack %.3f ns" $group $check $worst] }
        report_checks -path_delay $side -path_group [list $group] -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/[string map {" " _} $group]_$check.rpt
    }
    if {![dict exists $groups $group] && $figures eq {{setup none} {hold none}}} continue
    lappend summary [format "%-5s %-12s %s" $corner $group [join $figures ", "]]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

} message]} {
    lappend failures "error: $message"
}

lappend summary [expr {[llength $failures] ? "$corner FAIL [join $failures {; }]" : "$corner PASS"}]
set channel [open $out/summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
exit [expr {[llength $failures] > 0}]
