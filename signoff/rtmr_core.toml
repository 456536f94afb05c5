# Lane core top level: sign-off configuration
include = ["signoff/rtmr_core.limits.toml", "signoff/rtmr_core_common.toml"]
design = "designs/rtmr_core.json"

[vars]
# The layout stage judged; CI's early run takes the placed one.
stage = "6_final"

[files]
synth = "build/rtmr_core/1_synth.v"
def = "build/rtmr_core/$stage.def"
gds = "build/rtmr_core/6_final.gds"

# The partition, hardened and placed four times
[[macro]]
name = "rtmr_quad"
lef = "build/rtmr_quad/rtmr_quad.lef"
gds = "build/rtmr_quad/6_final.gds"
lib = { slow = "build/rtmr_quad/rtmr_quad_ss.lib", typical = "build/rtmr_quad/rtmr_quad_tt.lib", fast = "build/rtmr_quad/rtmr_quad_ff.lib" }

# ---------------------------------------------------------------------------
# Faults of the project's own checks at the top
# As in the partition's configuration, a file that the checks derive from a
# database is made current by make before it is damaged.
[[fault]]
name = "scan_enable_tied_core"
build = "make build/own/bad/rtmr_core_scan_enable.v && cp build/own/bad/rtmr_core_scan_enable.v build/own/6_final/rtmr_core.v"
command = "make own-scan-core"
says = "FAIL chain_"
needs = ["build/rtmr_quad/6_final.odb", "build/rtmr_core/6_final.odb", "build/own/6_final/rtmr_quad.v", "build/own/6_final/rtmr_core.v"]

[[fault]]
patch = "tests/cases/lane_gate_closed_in_reset.patch"
command = "make own-four-state"
says = "FAIL reset_phy_tx_idle"

# The partition's wires four times as resistive and capacitive as extracted,
# which its timing view does not show
[[fault]]
name = "partition_wires_heavy"
build = "make build/own/6_final/rtmr_quad.spef && awk -v FACTOR=4 -f tests/cases/scale_parasitics.awk build/own/6_final/rtmr_quad.spef > build/own/6_final/heavy.spef && mv build/own/6_final/heavy.spef build/own/6_final/rtmr_quad.spef"
command = "make own-timing OWN_SESSIONS=ss_func"
says = "FAIL setup_ss_func"
needs = ["build/rtmr_quad/6_final.odb", "build/rtmr_core/6_final.odb", "build/own/6_final/*.v", "build/own/6_final/*.spef"]

# The same on the partition's clock nets alone, so its registers arrive late
[[fault]]
name = "partition_clock_slow"
build = "make build/own/6_final/rtmr_quad.spef && awk -v FACTOR=4 -v NETS=^clknet_ -f tests/cases/scale_parasitics.awk build/own/6_final/rtmr_quad.spef > build/own/6_final/heavy.spef && mv build/own/6_final/heavy.spef build/own/6_final/rtmr_quad.spef"
command = "make own-skew"
says = "FAIL port_skew_boundary"
needs = ["build/rtmr_quad/6_final.odb", "build/rtmr_core/6_final.odb", "build/own/6_final/*.v", "build/own/6_final/*.spef"]

[[fault]]
name = "channel_wide"
build = "make own-fault-edit FAULT_SCRIPT=tests/cases/move_partition.tcl FAULT_DATABASE=build/rtmr_core/6_final.odb"
command = "make own-channels"
says = "FAIL channel_1"
needs = ["build/rtmr_core/6_final.odb", "build/rtmr_quad/rtmr_quad_ss.lib"]

# The cell count reads both levels' DEFs, so its fault, a partition all in
# SLVT, is planted where both exist.
[[fault]]
name = "cells_slvt"
build = "make build/own/bad/rtmr_quad_slvt.def && cp build/own/bad/rtmr_quad_slvt.def build/rtmr_quad/6_final.def"
command = "make own-cells"
says = "FAIL slvt_rtmr_quad"
needs = ["build/rtmr_quad/6_final.def", "build/rtmr_core/6_final.def"]
