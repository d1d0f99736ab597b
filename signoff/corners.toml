# Corners of both levels, named by their role as the limits name them (setup_slack_func_slow_ns).
# Each is the kit's own corner: the flow platform's cell Liberty, the SRAMs' views of the same
# role, and the extraction at that corner's RC.
[[corner]]
name = "slow"
role = "slow"
rc = "max"
lib = ["/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ"
role = "typical"
rc = "nom"
lib = ["/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast"
role = "fast"
rc = "min"
lib = ["/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
