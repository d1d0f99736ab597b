# Top level with four tiles and four SRAMs, as the flow builds it
include = "signoff/tof_top.limits.toml"
design = "designs/tof_top.json"

# A trial layout is judged with -D build=FOLDER.
[vars]
build = "build/tof_top"
tile = "build/tof_tile"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tof_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tof_top.shift.sdc"]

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tof_tile"
lef = "$tile/views/tof_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/tof_tile_slow.lib", typical = "$tile/views/tof_tile_typ.lib", fast = "$tile/views/tof_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into the five chains after the first placement"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
to = ["u_reg_bridge.u_request_sync.stage1"]
reason = "the request of the four-phase handshake, a level held until the core answers"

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
reason = "held from acceptance until the core has answered; the core samples them once, at the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "held from the core's completion; copied to reg_rdata only once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester holds both resets released while shifting"

# Activity of the top comes from the project bench's sustained run.
[power]
workload = "test=workload"
