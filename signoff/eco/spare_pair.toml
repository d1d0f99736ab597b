# Drill of the ECO stage: a metal-only change on the spares of the released top, which
# make eco ECO=spare_pair applies to the routed top
include = ["signoff/tof3_top.limits.toml", "signoff/corners.toml"]
design = "designs/tof3_top.json"
name = "tof3_top-spare-pair"

# The top has about 50,000 instances besides the tiles, and its die is over 5.6 mm2.
patience = 3

# A copy of the base is named with -D base=FOLDER, a trial change with -D build=FOLDER.
[vars]
build = "build/eco/spare_pair"
base = "build/tof3_top"
tile = "build/tof3_tile/handoff"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tof3_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tof3_top.shift.sdc"]

# Clocks and raw resets have the same driver as every other input.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"

# The functional ports idle while shifting but keep their budgets.
[[timing.port]]
name = "cl_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "vx_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports of the chains and their budget in both modes, on the chain's clock.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[timing]
max_fanout = 8

[[timing.macro_pin]]
name = ["g_lane*.u_lane_mem.u_*.u_macro/A_DOUT*"]
reason = "the kit's SRAM views limit A_DOUT to 6.4e-14 pF, the 64 fF of the datasheet written in farads, which no load meets; each output drives one capture flop beside its pin"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tof3_tile"
lef = "$tile/tof3_tile.lef"
gds = "$tile/tof3_tile.gds"
lib = { slow = "$tile/tof3_tile_slow.lib", typical = "$tile/tof3_tile_typ.lib", fast = "$tile/tof3_tile_fast.lib" }

# reserved bits of the input words
[[allow]]
what = "unread_input"
names = [
  "cl_data[53]", "cl_data[54]", "cl_data[55]", "cl_data[56]", "cl_data[57]", "cl_data[58]",
  "cl_data[59]", "cl_data[60]", "cl_data[61]", "cl_data[62]", "cl_data[63]", "cl_data[117]",
  "cl_data[118]", "cl_data[119]", "cl_data[120]", "cl_data[121]", "cl_data[122]", "cl_data[123]",
  "cl_data[124]", "cl_data[125]", "cl_data[126]", "cl_data[127]", "cl_data[181]", "cl_data[182]",
  "cl_data[183]", "cl_data[184]", "cl_data[185]", "cl_data[186]", "cl_data[187]", "cl_data[188]",
  "cl_data[189]", "cl_data[190]", "cl_data[191]", "vx_data[28]", "vx_data[29]", "vx_data[30]",
  "vx_data[31]", "vx_data[60]", "vx_data[61]", "vx_data[62]", "vx_data[63]", "vx_data[92]",
  "vx_data[93]", "vx_data[94]", "vx_data[95]", "vx_data[124]", "vx_data[125]", "vx_data[126]",
  "vx_data[127]",
]
reason = "reserved bits [63:53] of each cluster word and [31:28] of each vertex word, which the interface defines as ignored"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into the five chains after the first placement; each tile's scan_in then follows the last top flop of its chain, which the tile reads only while scan_en is 1"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
to = ["u_reg_bridge.u_request_sync.stage1", "u_reg_bridge.u_request_held_sync.stage1"]
reason = "the request of the four-phase handshake, a level held until the core answers and then until the answer is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack", "u_reg_bridge.idle"]
to = ["u_reg_bridge.u_ack_sync.stage1", "u_reg_bridge.u_idle_sync.stage1"]
reason = "the core's acknowledge and idle flag, levels held until the configuration side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.*"]
to = ["u_reg_bridge.u_ready_sync.stage1"]
reason = "the core's synchronized reset, taken as data so that no request is accepted while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_we", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata"]
reason = "held from acceptance until the request is dropped; the core samples them at the rise of the synchronized request, and once more after a core reset that meets the access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "loaded at the core's completion of a request, and acknowledged only once the load is kept; a kept word is held, through a core reset too, until the request is seen dropped, and copied to reg_rdata only at the edge where the synchronized acknowledge completes the request, before it drops"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the synchronizers"

# Shift mode holds both resets released by case analysis, so they cross nothing there.

# Activity of the top comes from the project bench's sustained run. The supplies are fed on the
# TopMetal ring, VDD outside and VSS inside, at three points on each side as pads would feed them.
[power]
workload = "test=workload"
# the SRAMs' access power, as in the signed-off configuration (runs/power_trace_2_1.rst)
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.697
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.902
sources.VDD = [
  ["TopMetal2", 650.0, 8.68], ["TopMetal2", 1300.0, 8.68], ["TopMetal2", 1950.0, 8.68],
  ["TopMetal2", 650.0, 1990.94], ["TopMetal2", 1300.0, 1990.94], ["TopMetal2", 1950.0, 1990.94],
  ["TopMetal1", 9.04, 500.0], ["TopMetal1", 9.04, 1000.0], ["TopMetal1", 9.04, 1500.0],
  ["TopMetal1", 2590.64, 500.0], ["TopMetal1", 2590.64, 1000.0], ["TopMetal1", 2590.64, 1500.0],
]
sources.VSS = [
  ["TopMetal2", 650.0, 15.68], ["TopMetal2", 1300.0, 15.68], ["TopMetal2", 1950.0, 15.68],
  ["TopMetal2", 650.0, 1983.94], ["TopMetal2", 1300.0, 1983.94], ["TopMetal2", 1950.0, 1983.94],
  ["TopMetal1", 16.04, 500.0], ["TopMetal1", 16.04, 1000.0], ["TopMetal1", 16.04, 1500.0],
  ["TopMetal1", 2583.64, 500.0], ["TopMetal1", 2583.64, 1000.0], ["TopMetal1", 2583.64, 1500.0],
]

# The change keeps the base's cells, places, pins and supply layers, and the clock tree, whose
# sinks include every spare flop since the spare stage.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The four nets that the change touches, and the metal fill, which the ECO stage lays again
# around the new wires and [frozen] counts as one more. Any further reroute must be looked at.
[[goal]]
figure = "nets_rerouted"
max = 5

# One used spare moved by a site after the change, which [frozen] must catch.
[[fault]]
name = "moved_spare"
build = "python3 scripts/eco_move_cell.py build/eco/spare_pair/final.def spare_inv_30"
fails = "frozen"
