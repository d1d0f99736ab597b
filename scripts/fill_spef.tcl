# Parasitics of a filled layout with its fill counted, for the fill timing check (runs/fill_plan_2_5.rst)
#
# Sign-off's extraction leaves the fill out. This session reads the routed DEF in OpenROAD, turns
# every fill shape into a shape of the ground net, so that the extraction counts the fill as
# grounded metal beside and across the wires (more than floating fill couples, so the figures err
# on the slow side for setup), and extracts with the kit's rules and the technology LEF's cut
# resistances as the flow's final extraction does. FILL_SPEF_KEEP=1 extracts the same layout with
# the fill left out, as the reference.
#
# env: TECH_LEF, STDCELL_LEF, MACRO_LEFS, FILL_DEF, FILL_RULES, FILL_OUT, FILL_SPEF_KEEP
source flow/extraction.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set fills [$block getFills]
if {![llength $fills]} {
    puts "fill_spef: FAIL $::env(FILL_DEF) holds no fill"
    exit 1
}
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
    puts "fill_spef: FAIL no net VSS"
    exit 1
}
set keep [expr {[info exists ::env(FILL_SPEF_KEEP)] && $::env(FILL_SPEF_KEEP) eq "1"}]
set count 0
if {!$keep} {
    set wire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        incr count
    }
}
foreach fill $fills { odb::dbFill_destroy $fill }
puts "fill_spef: [llength $fills] fill shapes, $count of them counted as ground"
dict for {name ohms} [kit_cut_resistances] {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_OUT)
puts "fill_spef: wrote $::env(FILL_OUT)"
