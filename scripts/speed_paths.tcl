# Setup paths under a slack bound, one worst path an endpoint, as JSON for scripts/speed_paths.py
# Reads a sign-off run's layout, Liberty and parasitics of one corner (one corner alone is loaded)
# and the mode's SDC from the project's root, as sign-off's timing step does.
# env: SP_ODB SP_LIBS SP_SPEF SP_SDC SP_SLACK_MAX SP_OUT
foreach lib $::env(SP_LIBS) { read_liberty $lib }
read_db $::env(SP_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SP_SPEF)] 1]
read_spef $::env(SP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc $::env(SP_SDC) { read_sdc $sdc }
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SP_SLACK_MAX) -format json -fields {slew cap input_pin net fanout} > $::env(SP_OUT)
report_wns
report_tns
