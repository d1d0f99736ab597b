# Views at the slow and fast corners and the saved stage of tof3_top, for the stages after placement

set out $::env(OUT)
set reports $out/reports
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Repair sees setup and hold at both corners in one session.
define_corners slow fast
read_liberty -corner slow $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

read_db $stage_input
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimates take the contacts' and Via1's resistance from the technology LEF in place of the
# platform's 2 ohms, and each corner's wire capacitance as sign-off scales it.
source flow/extraction.tcl
dict for {name ohms} [estimate_cut_resistances] {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
}
scale_estimates {slow 1.12 fast 0.88}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

# Port delays count from the mean arrival at the registers once the tree exists.
proc read_constraints {} {
    set ::clock_tree_built [expr {[file tail $::stage_input] ni {place.odb spares.odb}}]
    read_sdc $::env(SDC)
    # Repair holds slews to 1 ns, under Liberty's 2.5 ns: a weak gate on a long wire near that
    # limit timed up to 2 ns slower at sign-off's slow corner than the estimates showed.
    set_max_transition 1.0 [current_design]
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

# worst slack and total negative slack, setup and hold, at each corner
proc report_corners {stage} {
    set lines {}
    foreach corner {slow fast} {
        foreach {delay kind} {max setup min hold} {
            set scene [sta::find_corner $corner]
            set worst [expr {1e9 * [sta::worst_slack_scene $scene $delay]}]
            set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $delay]}]
            lappend lines [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $stage $corner $kind $worst $total]
        }
    }
    foreach line $lines { puts $line }
    return $lines
}

proc write_summary {file lines} {
    set channel [open $file w]
    foreach line $lines { puts $channel $line }
    close $channel
}

# SRAM clock pins and the lane flops that face them
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    return $pins
}

proc lane_of {inst} {
    if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} { return $lane }
    return -1
}

proc strip_flops {lane} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lane_of $inst] != $lane || [$inst findITerm CLK] eq "NULL"} continue
        if {[regexp {u_lane_mem\.(bank|table)_(din|addr|men|wen|ren|q)} [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# latest clock arrival at an instance's pin, slow corner, in ns
proc pin_clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc average_clock_arrival {flops} {
    set total 0.0
    foreach inst $flops {
        set total [expr {$total + [pin_clock_arrival [$inst findITerm CLK]]}]
    }
    return [expr {$total / max(1, [llength $flops])}]
}

# SRAM clock pins against their strip's flops, one line per SRAM
proc report_sram_clocks {file} {
    set channel [open $file w]
    puts $channel [format "%-48s %9s %9s %9s" sram arrival strip_mean lead]
    foreach iterm [sram_clock_pins] {
        set inst [$iterm getInst]
        set strip [average_clock_arrival [strip_flops [lane_of $inst]]]
        set arrival [pin_clock_arrival $iterm]
        puts $channel [format "%-48s %9.3f %9.3f %9.3f" [$inst getName] $arrival $strip [expr {$strip - $arrival}]]
    }
    close $channel
}
