# Lane core top level: sign-off configuration
include = "signoff/rtmr_core.limits.toml"
design = "designs/rtmr_core.json"

[vars]
# The layout stage judged; CI's early run takes the placed one.
stage = "6_final"

[files]
synth = "build/rtmr_core/1_synth.v"
def = "build/rtmr_core/$stage.def"
gds = "build/rtmr_core/6_final.gds"

# The partitions' register files, which the top simulates as RTL
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The partition, hardened and placed four times
[[macro]]
name = "rtmr_quad"
lef = "build/rtmr_quad/rtmr_quad.lef"
gds = "build/rtmr_quad/6_final.gds"
lib = { slow = "build/rtmr_quad/rtmr_quad_ss.lib", typical = "build/rtmr_quad/rtmr_quad_tt.lib", fast = "build/rtmr_quad/rtmr_quad_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rtmr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_core_shift.sdc"]

# Scan ports carry no function in func mode and get half the cycle; shift
# mode gives every port half the shift cycle.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The PHY and the management bridge drive through buffers and load each
# output with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's four core_clk chains and its cfg_clk chain are stitched after global placement; the RTL ties scan_out[20:16] low."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "Both resets are asynchronous at the pins and each enters only through its own reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req", "u_cfg_bridge.reset_seen"]
reason = "The request level and the notice of a cfg reset enter core_clk through u_req_sync and u_seen_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.ack", "u_cfg_bridge.reset_notice"]
reason = "The acknowledge level and the notice of a core reset enter cfg_clk through u_ack_sync and u_notice_sync."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write", "u_cfg_bridge.held_addr", "u_cfg_bridge.held_wdata"]
reason = "The held request is still while req is high, and the core side loads it only once req has passed u_req_sync."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_status", "u_cfg_bridge.held_rdata"]
reason = "The held answer is still until req falls, and the cfg side reads it only with ack seen through u_ack_sync."
