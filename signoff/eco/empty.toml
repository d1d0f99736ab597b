# Empty change on the routed tile (eco/empty), which must come back unchanged
include = "signoff/tof_tile.limits.toml"
design = "$build/design.json"
name = "tof_tile-eco-empty"

# A copy of the released tile is named with -D base=FOLDER.
[vars]
build = "build/eco/empty"
base = "build/tof_tile"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The sources are the patched copy that make eco writes. Modes, ports, scan and macros
# are those of signoff/tof_tile.toml.
[[mode]]
name = "func"
sdc = ["constraints/tof_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tof_tile.shift.sdc"]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

[timing]
max_fanout = 8

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops and are stitched into one chain after the floorplan"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"

# No spare is used, so nothing is excepted.
[frozen]
start = "$base/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]

# targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# One cell moved by a site after the stage, which [frozen] must catch.
[[fault]]
name = "moved_cell"
build = "python3 scripts/eco_move_cell.py build/eco/empty/final.def spare_inv_0"
fails = "frozen"
