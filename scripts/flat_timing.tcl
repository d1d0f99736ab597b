# Flat timing of the macro at one corner, with the hardened tiles expanded from their own netlist and parasitics

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting FLAT_CORNER slow]
set design [setting FLAT_DESIGN tof3_top]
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
    slow {cells slow_1p08V_125C memories slow_1p08V_125C parasitics slow}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C parasitics fast}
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

# A driver whose net has no load carries nothing, and the sign-off leaves such nets out too. So does
# an output on no net at all, such as that of a spare cell.
set section ""
set unloaded {}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "bare" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [get_pins -quiet [list $name]]
        if {[llength $pin]} {
            # A pin on no net gives a null object here, not an empty list.
            set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
            set own 1
        } else {
            set net [get_nets -quiet [list $name]]
            set own 0
        }
        if {$section eq "bare" && $own && ![llength $net]} {
            lappend unloaded $name
        } elseif {$section eq "bare" && [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == $own} {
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
# Paths from and to the ports, the SRAMs, the tiles and the clock gates get groups of their own, and
# so do the registers of each level. A path that none of them takes stays in its clock's group,
# which is reported after them.
set own_registers {}
set block_registers {}
set memories {}
foreach cell [all_registers -cells] {
    if {[lindex [split [get_full_name $cell] /] 0] in $blocks} {
        lappend block_registers $cell
    } elseif {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        lappend memories $cell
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
proc ports_named {ports patterns} {
    lmap port $ports {
        set name [get_full_name $port]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set port
    }
}

# ports: the data and scan inputs, the data and scan outputs, the raw resets, and at the top the
# register port on cfg_clk
set reset_ports [get_ports -quiet {rst_n cfg_rst_n}]
set register_inputs [ports_named [all_inputs -no_clocks] {reg_*}]
set register_outputs [ports_named [all_outputs] {reg_*}]
set data_inputs [lmap port [all_inputs -no_clocks] {
    if {$port in $register_inputs || $port in $reset_ports} continue; set port
}]
set data_outputs [lmap port [all_outputs] { if {$port in $register_outputs} continue; set port }]
set groups [dict create \
    input [list -from $data_inputs] \
    output [list -to $data_outputs] \
    reset [list -from $reset_ports]]
if {[llength $blocks]} {
    dict set groups register_port_in [list -from $register_inputs]
    dict set groups register_port_out [list -to $register_outputs]
}

# SRAMs: from the top's registers into the macros' inputs, and out of the macros
if {[llength $memories]} {
    set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
    dict set groups sram_write [list -from $own_registers -to $memory_inputs]
    dict set groups sram_read [list -from $memories]
}

# between the top and the tiles, and inside each level
# The broadcast starts at the top's broadcast and vertex registers and ends at the tiles' registers
# that the tiles' inputs reach. The gather starts at the tiles' registers behind their outputs and
# ends at the top's gather registers. The tiles' reset and any other path from the top's registers
# into the tiles fall to tile_in. The tiles' scan outputs are the only other way out of a tile, and
# no mode timed here shifts, so there is no group for them.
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
    set other_from [lmap cell $own_registers { if {$cell in $broadcast_from} continue; set cell }]
    dict set groups broadcast [list -from $broadcast_from -to $broadcast_to]
    dict set groups gather [list -from $gather_from -to $gather_to]
    dict set groups tile_in [list -from $other_from -to $block_registers]
    dict set groups tile [list -from $block_registers -to $block_registers]
    dict set groups top [list -from $own_registers -to $own_registers]
} else {
    dict set groups internal [list -from $own_registers -to $own_registers]
}

# clock gates, whose enables are checked against the clock at both levels
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]
if {[llength $clock_gates]} {
    dict set groups clock_gate [list -to $clock_gates]
}
foreach {name ends} $groups {
    set empty [lmap {key points} $ends { if {[llength $points]} continue; set key }]
    if {[llength $empty]} {
        lappend failures "group $name has nothing to take as [join $empty { and }]"
        dict unset groups $name
        continue
    }
    group_path -name $name {*}$ends
}

# The raw resets have a bound and no hold check, so their group has setup and recovery paths alone.
set setup_only {reset}

# slack by group
# FLAT_SETUP_LEAST is the least setup slack that every group must keep, 0 where unset.
set setup_least 0
if {[info exists ::env(FLAT_SETUP_LEAST)] && $::env(FLAT_SETUP_LEAST) ne ""} {
    set setup_least $::env(FLAT_SETUP_LEAST)
}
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
            if {[dict exists $groups $group] && !($check eq "hold" && $group in $setup_only)} {
                lappend failures "group $group: no $check paths"
            }
            continue
        }
        set worst [expr {$worst * 1e9}]
        lappend figures [format "%s %+.3f ns %d endpoints" $check $worst [llength $ends]]
        if {$worst < 0} { lappend failures [format "group %s: %s slack %.3f ns" $group $check $worst] }
        if {$check eq "setup" && $worst < $setup_least} {
            lappend failures [format "group %s: setup slack %.3f ns under %.3f ns" $group $worst $setup_least]
        }
        report_checks -path_delay $side -path_group [list $group] -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/[string map {" " _} $group]_$check.rpt
    }
    if {![dict exists $groups $group] && $figures eq {{setup none} {hold none}}} continue
    lappend summary [format "%-5s %-17s %s" $corner $group [join $figures ", "]]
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
