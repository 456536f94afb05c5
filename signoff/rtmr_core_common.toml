# Lane core top level: the parts of its sign-off configuration that both
# revisions share

# The partitions' register files, which the top simulates as RTL
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/sram_watch_pkg.sv", "sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# Bumps
# Each rail has a bump every 50 um in both directions, the two rails offset
# by 25 um, VDD's first at (25, 25). A bump's pad is 16 um wide and feeds
# each M9 strap of its rail that lies wholly under it at three points 6 um
# apart. With a pair of straps every 8 um that is two straps, or one where a
# strap of the rail falls on each edge of the pad (VDD at x = 175 and 375,
# VSS at x = 100 and 300). scripts/bumps.py writes this list from the routed
# top's straps, and make check-bumps fails when the two differ. The
# partitions' own power comes from their runs.
[power]
sources.VDD = [
    ["M9", 23.296, 19.0],
    ["M9", 23.296, 25.0],
    ["M9", 23.296, 31.0],
    ["M9", 31.296, 19.0],
    ["M9", 31.296, 25.0],
    ["M9", 31.296, 31.0],
    ["M9", 23.296, 69.0],
    ["M9", 23.296, 75.0],
    ["M9", 23.296, 81.0],
    ["M9", 31.296, 69.0],
    ["M9", 31.296, 75.0],
    ["M9", 31.296, 81.0],
    ["M9", 23.296, 119.0],
    ["M9", 23.296, 125.0],
    ["M9", 23.296, 131.0],
    ["M9", 31.296, 119.0],
    ["M9", 31.296, 125.0],
    ["M9", 31.296, 131.0],
    ["M9", 71.296, 19.0],
    ["M9", 71.296, 25.0],
    ["M9", 71.296, 31.0],
    ["M9", 79.296, 19.0],
    ["M9", 79.296, 25.0],
    ["M9", 79.296, 31.0],
    ["M9", 71.296, 69.0],
    ["M9", 71.296, 75.0],
    ["M9", 71.296, 81.0],
    ["M9", 79.296, 69.0],
    ["M9", 79.296, 75.0],
    ["M9", 79.296, 81.0],
    ["M9", 71.296, 119.0],
    ["M9", 71.296, 125.0],
    ["M9", 71.296, 131.0],
    ["M9", 79.296, 119.0],
    ["M9", 79.296, 125.0],
    ["M9", 79.296, 131.0],
    ["M9", 119.296, 19.0],
    ["M9", 119.296, 25.0],
    ["M9", 119.296, 31.0],
    ["M9", 127.296, 19.0],
    ["M9", 127.296, 25.0],
    ["M9", 127.296, 31.0],
    ["M9", 119.296, 69.0],
    ["M9", 119.296, 75.0],
    ["M9", 119.296, 81.0],
    ["M9", 127.296, 69.0],
    ["M9", 127.296, 75.0],
    ["M9", 127.296, 81.0],
    ["M9", 119.296, 119.0],
    ["M9", 119.296, 125.0],
    ["M9", 119.296, 131.0],
    ["M9", 127.296, 119.0],
    ["M9", 127.296, 125.0],
    ["M9", 127.296, 131.0],
    ["M9", 175.296, 19.0],
    ["M9", 175.296, 25.0],
    ["M9", 175.296, 31.0],
    ["M9", 175.296, 69.0],
    ["M9", 175.296, 75.0],
    ["M9", 175.296, 81.0],
    ["M9", 175.296, 119.0],
    ["M9", 175.296, 125.0],
    ["M9", 175.296, 131.0],
    ["M9", 223.296, 19.0],
    ["M9", 223.296, 25.0],
    ["M9", 223.296, 31.0],
    ["M9", 231.296, 19.0],
    ["M9", 231.296, 25.0],
    ["M9", 231.296, 31.0],
    ["M9", 223.296, 69.0],
    ["M9", 223.296, 75.0],
    ["M9", 223.296, 81.0],
    ["M9", 231.296, 69.0],
    ["M9", 231.296, 75.0],
    ["M9", 231.296, 81.0],
    ["M9", 223.296, 119.0],
    ["M9", 223.296, 125.0],
    ["M9", 223.296, 131.0],
    ["M9", 231.296, 119.0],
    ["M9", 231.296, 125.0],
    ["M9", 231.296, 131.0],
    ["M9", 271.296, 19.0],
    ["M9", 271.296, 25.0],
    ["M9", 271.296, 31.0],
    ["M9", 279.296, 19.0],
    ["M9", 279.296, 25.0],
    ["M9", 279.296, 31.0],
    ["M9", 271.296, 69.0],
    ["M9", 271.296, 75.0],
    ["M9", 271.296, 81.0],
    ["M9", 279.296, 69.0],
    ["M9", 279.296, 75.0],
    ["M9", 279.296, 81.0],
    ["M9", 271.296, 119.0],
    ["M9", 271.296, 125.0],
    ["M9", 271.296, 131.0],
    ["M9", 279.296, 119.0],
    ["M9", 279.296, 125.0],
    ["M9", 279.296, 131.0],
    ["M9", 319.296, 19.0],
    ["M9", 319.296, 25.0],
    ["M9", 319.296, 31.0],
    ["M9", 327.296, 19.0],
    ["M9", 327.296, 25.0],
    ["M9", 327.296, 31.0],
    ["M9", 319.296, 69.0],
    ["M9", 319.296, 75.0],
    ["M9", 319.296, 81.0],
    ["M9", 327.296, 69.0],
    ["M9", 327.296, 75.0],
    ["M9", 327.296, 81.0],
    ["M9", 319.296, 119.0],
    ["M9", 319.296, 125.0],
    ["M9", 319.296, 131.0],
    ["M9", 327.296, 119.0],
    ["M9", 327.296, 125.0],
    ["M9", 327.296, 131.0],
    ["M9", 375.296, 19.0],
    ["M9", 375.296, 25.0],
    ["M9", 375.296, 31.0],
    ["M9", 375.296, 69.0],
    ["M9", 375.296, 75.0],
    ["M9", 375.296, 81.0],
    ["M9", 375.296, 119.0],
    ["M9", 375.296, 125.0],
    ["M9", 375.296, 131.0],
    ["M9", 423.296, 19.0],
    ["M9", 423.296, 25.0],
    ["M9", 423.296, 31.0],
    ["M9", 431.296, 19.0],
    ["M9", 431.296, 25.0],
    ["M9", 431.296, 31.0],
    ["M9", 423.296, 69.0],
    ["M9", 423.296, 75.0],
    ["M9", 423.296, 81.0],
    ["M9", 431.296, 69.0],
    ["M9", 431.296, 75.0],
    ["M9", 431.296, 81.0],
    ["M9", 423.296, 119.0],
    ["M9", 423.296, 125.0],
    ["M9", 423.296, 131.0],
    ["M9", 431.296, 119.0],
    ["M9", 431.296, 125.0],
    ["M9", 431.296, 131.0],
]
sources.VSS = [
    ["M9", 43.296, 44.0],
    ["M9", 43.296, 50.0],
    ["M9", 43.296, 56.0],
    ["M9", 51.296, 44.0],
    ["M9", 51.296, 50.0],
    ["M9", 51.296, 56.0],
    ["M9", 43.296, 94.0],
    ["M9", 43.296, 100.0],
    ["M9", 43.296, 106.0],
    ["M9", 51.296, 94.0],
    ["M9", 51.296, 100.0],
    ["M9", 51.296, 106.0],
    ["M9", 99.296, 44.0],
    ["M9", 99.296, 50.0],
    ["M9", 99.296, 56.0],
    ["M9", 99.296, 94.0],
    ["M9", 99.296, 100.0],
    ["M9", 99.296, 106.0],
    ["M9", 147.296, 44.0],
    ["M9", 147.296, 50.0],
    ["M9", 147.296, 56.0],
    ["M9", 155.296, 44.0],
    ["M9", 155.296, 50.0],
    ["M9", 155.296, 56.0],
    ["M9", 147.296, 94.0],
    ["M9", 147.296, 100.0],
    ["M9", 147.296, 106.0],
    ["M9", 155.296, 94.0],
    ["M9", 155.296, 100.0],
    ["M9", 155.296, 106.0],
    ["M9", 195.296, 44.0],
    ["M9", 195.296, 50.0],
    ["M9", 195.296, 56.0],
    ["M9", 203.296, 44.0],
    ["M9", 203.296, 50.0],
    ["M9", 203.296, 56.0],
    ["M9", 195.296, 94.0],
    ["M9", 195.296, 100.0],
    ["M9", 195.296, 106.0],
    ["M9", 203.296, 94.0],
    ["M9", 203.296, 100.0],
    ["M9", 203.296, 106.0],
    ["M9", 243.296, 44.0],
    ["M9", 243.296, 50.0],
    ["M9", 243.296, 56.0],
    ["M9", 251.296, 44.0],
    ["M9", 251.296, 50.0],
    ["M9", 251.296, 56.0],
    ["M9", 243.296, 94.0],
    ["M9", 243.296, 100.0],
    ["M9", 243.296, 106.0],
    ["M9", 251.296, 94.0],
    ["M9", 251.296, 100.0],
    ["M9", 251.296, 106.0],
    ["M9", 299.296, 44.0],
    ["M9", 299.296, 50.0],
    ["M9", 299.296, 56.0],
    ["M9", 299.296, 94.0],
    ["M9", 299.296, 100.0],
    ["M9", 299.296, 106.0],
    ["M9", 347.296, 44.0],
    ["M9", 347.296, 50.0],
    ["M9", 347.296, 56.0],
    ["M9", 355.296, 44.0],
    ["M9", 355.296, 50.0],
    ["M9", 355.296, 56.0],
    ["M9", 347.296, 94.0],
    ["M9", 347.296, 100.0],
    ["M9", 347.296, 106.0],
    ["M9", 355.296, 94.0],
    ["M9", 355.296, 100.0],
    ["M9", 355.296, 106.0],
    ["M9", 395.296, 44.0],
    ["M9", 395.296, 50.0],
    ["M9", 395.296, 56.0],
    ["M9", 403.296, 44.0],
    ["M9", 403.296, 50.0],
    ["M9", 403.296, 56.0],
    ["M9", 395.296, 94.0],
    ["M9", 395.296, 100.0],
    ["M9", 395.296, 106.0],
    ["M9", 403.296, 94.0],
    ["M9", 403.296, 100.0],
    ["M9", 403.296, 106.0],
]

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

# Coverage
# Each of these lines is out of reach by construction, so it is excluded
# rather than left to lower the figures.
[[coverage.exclude]]
module = "cfg_bridge"
text = ["default: cfg_state <= CFG_IDLE;", "default: core_state <= CORE_IDLE;"]
reason = "Both handshake states have three codes, and no input leads to the fourth."

[[coverage.exclude]]
module = "rx_oob"
text = ["default: begin"]
reason = "The training state only ever takes the six codes WAIT_OOB to LINKED, so codes 6 to 15 are never entered."

[[coverage.exclude]]
module = "lane_regs"
text = ["default: read_value = 32'd0;"]
reason = "The top forwards only lane registers 0 to 5 and answers the rest with status 3, so no other index reaches the partition."

[[coverage.exclude]]
module = "tx_elastic"
text = ["since <= (since == 12'd4095) ? since : since + 12'd1;"]
reason = "DUE forces a clock skew primitive before since passes LIMIT, at most 2,048, so the saturation at 4,095 is never reached."
