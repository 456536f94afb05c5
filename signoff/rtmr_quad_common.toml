# Quad-lane partition: the parts of its sign-off configuration that both
# revisions share

# The kit's model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/sram_watch_pkg.sv", "sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rtmr_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtmr_quad_shift.sdc"]

# Port budgets, derived from the top's in the partition's functional SDC:
# 40 ps tighter than the top's 590 ps on the PHY side, half the cycle on the
# north side, half the shift cycle in shift mode.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every input meets a port buffer of the top, every output one such buffer's
# input and a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched into four chains after global placement; the RTL ties scan_out low."

[[allow]]
what = "unread_input"
names = ["xbar_tx_word[37]", "xbar_tx_word[77]", "xbar_tx_word[117]", "xbar_tx_word[157]"]
reason = "A transmit lane takes the dword, ctl, lock, idle and packet start of its crossbar word; the code error bit describes the source lane's receiver and has no use on the transmit side."

# Coverage
# Each of these lines is out of reach by construction, so it is excluded
# rather than left to lower the figures.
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
