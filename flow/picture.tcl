# Picture of the placed tile, from its DEF
set out $::env(OUT)
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $out/place.def
save_image -width 1200 $out/$::env(TOP).png
