# tof3_top placement with scan

set stage_input $::env(OUT)/pdn.odb
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/regions.tcl
set_routing_layers -signal Metal2-Metal5
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
}

# scan flops
puts "scan flops swapped: [swap_scan_flops]"
read_constraints
aim_at_table_signoff

# first placement, then chains by location
# Placement weights nets by timing but leaves the netlist alone. The buffers of its own repair
# rounds would stay where the early spread of the cells put them. At a density of 0.5 the
# three-lane top spread the SRAMs' capture flops along the strips, and setup repair after the tree
# buffered about 400 SRAM outputs.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0
puts "scan chain lengths (chain:flops): [stitch_scan_chains 40.0]"
global_placement -timing_driven -density 0.6 -incremental -keep_resize_below_overflow 0

# Every port gets a buffer of its own, which sign-off asks for at each port that switches. Setup
# repair here and later is kept from taking them out again.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis in some mode (test_mode); clocks get their
# trees later.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isClocked]} {
            set bare 0
            break
        }
        if {![regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {$bare && [llength [$net getITerms]] > 0} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -buffer_name input -net_name [$bterm getName]_buffered
        puts "port buffer added: [$bterm getName]"
    }
}

# repair on legal places, so that its buffers move little when legalized again
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering

detailed_placement
optimize_mirroring
check_placement -verbose

# slow corner at placement, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_timing.txt
report_tns -digits 3 >> $reports/place_timing.txt
report_worst_slack -min -digits 3 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_paths.txt
report_checks -path_delay max -fields {slew cap fanout} >> $reports/place_paths.txt
report_design_area
report_regions $reports/place_regions.txt

save_stage place
write_verilog $out/place.v
