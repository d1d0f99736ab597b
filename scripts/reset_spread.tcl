# Arrival of the core reset's clear at the flops that form the lanes' table accesses, at one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set corner [setting RESET_CORNER]
set netlist [setting RESET_NETLIST]
set parasitics [setting RESET_SPEF]
set tile_library [setting RESET_TILE_LIB]
set sdc [setting RESET_SDC]
set out [setting RESET_OUT]
set platform [setting PLATFORM_DIR]

set views {
    slow {cells slow_1p08V_125C memories slow_1p08V_125C}
    fast {cells fast_1p32V_m40C memories fast_1p32V_m55C}
}
set view [dict get $views $corner]
set libraries [list $platform/lib/sg13g2_stdcell_[dict get $view cells].lib $tile_library]
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $platform/lib/${memory}_[dict get $view memories].lib
}
foreach file [concat $libraries [list $netlist $parasitics $sdc]] {
    if {![file exists $file]} {
        puts "reset_spread: FAIL missing $file"
        exit 1
    }
}

foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design tof3_top
read_spef $parasitics

# endpoints: the table's SRAM-facing flops, the lanes' write registers, request flags and their
# copies, the register file's staged command, the port phase, and the enables of the gates in
# front of them. A request flag's D input takes the register file's lane select.
set flop_names {^g_lane\[[0-9]\]\.u_lane_mem\.(table_(men|wen|ren|addr|din|write_addr)|access_pending|pending_copy|scrub_word_addr)(\[[0-9]+\])?\$}
append flop_names {|^u_reg_file\.(tbl_op|tbl_addr|tbl_wdata)(\[[0-9]+\])?\$|^u_xing_ctrl\.port_phase\$}
set gate_names {^(g_lane\[[0-9]\]\.u_lane_mem\.u_table_gate|u_reg_file\.u_stage_gate)\.}
proc cell_pin {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $port} { return $pin }
    }
    error "[get_full_name $cell] has no pin $port"
}
set endpoints {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp $flop_names $name] && [regexp {^sg13g2_s?df} $master]} {
        lappend endpoints [list $name [cell_pin $cell D] [cell_pin $cell CLK]]
    } elseif {[regexp $gate_names $name] && $master eq "sg13g2_slgcp_1"} {
        lappend endpoints [list $name [cell_pin $cell GATE] [cell_pin $cell CLK]]
    }
}

# Only paths from the pin count, launched by a virtual clock; no clock reaches a register, so
# each such path comes through the clear arcs of the reset synchronizers and the registers.
set ::sta_preset_clear_arcs_enabled 1
create_clock -name reset_pin -period 100
set_input_delay 0 -clock reset_pin [get_ports rst_n]
set_case_analysis 0 [get_ports test_mode]
set pins [lmap endpoint $endpoints { lindex $endpoint 1 }]
set arrivals [dict create]
foreach {kind extreme} {min early max late} {
    foreach path [find_timing_paths -from [get_ports rst_n] -to $pins -path_delay $kind -unconstrained \
                      -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set arrivals [get_full_name $pin] $extreme [get_property $path arrival]
    }
}

# clock arrival at each endpoint's register or gate
delete_clock [get_clocks reset_pin]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set handle [open $out w]
puts $handle "# corner $corner, period [get_property [get_clocks clk] period]"
foreach endpoint $endpoints {
    lassign $endpoint name pin clock_pin
    set key [get_full_name $pin]
    set early [expr {[dict exists $arrivals $key early] ? [dict get $arrivals $key early] : "unreached"}]
    set late [expr {[dict exists $arrivals $key late] ? [dict get $arrivals $key late] : "unreached"}]
    set clock [get_property $clock_pin arrival_max_rise]
    puts $handle [join [list $name [get_property $pin name] $early $late $clock] \t]
}
close $handle
puts "reset_spread: [llength $endpoints] endpoints at the $corner corner"
