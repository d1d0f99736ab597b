# Evaluator tile, as the flow builds it
include = ["signoff/tof3_tile.limits.toml", "signoff/corners.toml"]
design = "designs/tof3_tile.json"

# A trial layout is judged with -D build=FOLDER.
[vars]
build = "build/tof3_tile"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# the kit's density rules on the filled layout (runs/fill_plan_2_5.rst)
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/tof3_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tof3_tile.shift.sdc"]

# The reset leaves the top 4.5 ns and the tile the rest for its own buffer tree.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

# Every other port is registered at the tile edge: 6.0 ns for the top's wire.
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

# The tile alone at its own ports, with every output checked every cycle: the top samples the
# tile's outputs only in their valid cycle, so a few tile faults show only here.
[[extra_bench]]
top = "tof3_tile_tb"
files = ["tb/tof_ref_pkg.sv", "tests/unit/tof3_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The kit's SRAMs stand only in the bench's top level, around the tile.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# outline fixed at the RTL freeze of release 2.1: 724.32 x 854.28 um, 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 618773

# Activity of the tile comes from the project bench's sustained run, through tile 0.
[power]
workload = "test=workload"

# hand-off views committed under handoff/, as make handoff writes them
[[rebuilt]]
committed = "handoff/tof3_tile/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/tof3_tile/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/tof3_tile/*.sdc"
built = "$build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/tof3_tile/*_pins.txt"
built = "$build/handoff/*_pins.txt"

# From release 2.2 the clock gates' test enable is scan_en alone; the tile has no reset
# synchronizer, so test_mode drives nothing there. Its pin stays, since the pins are frozen.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode only bypassed the gates' enables in the tile, which release 2.2 leaves to scan_en; the pin stays for the frozen pin assignment"
