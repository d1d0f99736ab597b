# Picture of the tile from its DEF: placed, or routed with the supply straps and fill hidden
set out $::env(OUT)
set stage $::env(PICTURE_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $out/$stage.def

if {$stage eq "place"} {
  save_image -width 1200 $out/$::env(TOP).png
  exit
}

# full size, and a small copy for the documents
foreach {width file} [list 1200 $out/$::env(TOP)_routed.png 400 $::env(DOC_IMAGE)] {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $file
}
