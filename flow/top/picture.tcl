# Picture of the routed tof3_top, drawn from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(OUT)/final.def

# cells, macros and signal wires without the supply mesh and the fill, full size and for the
# documents
foreach {width file} [list 1600 $::env(OUT)/tof3_top.png 800 $::env(DOC_IMAGE)] {
    save_image -width $width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        $file
}
