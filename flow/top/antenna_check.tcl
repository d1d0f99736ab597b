# Antenna check of a routed top by OpenROAD, as sign-off checks it
#
# The layout tool's own check reads the routes at the tiles' pins otherwise and passed nets into
# the tiles that this check, and sign-off's, fail. It reads the DEF, since OpenROAD cannot read the
# layout tool's database.

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
