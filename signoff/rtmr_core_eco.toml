# Lane core top level, rev B: sign-off configuration of the ECO
include = ["signoff/rtmr_core.limits.toml", "signoff/rtmr_core_common.toml"]
design = "designs/rtmr_core_eco.json"

[vars]
# The routed rev A top, which rev B keeps as it is
base = "build/rtmr_core"

[files]
synth = "build/rtmr_core_eco/1_synth.v"
def = "build/rtmr_core_eco/6_final.def"
gds = "build/rtmr_core_eco/6_final.gds"

# Rev B changes the partitions alone. The top keeps every cell, connection,
# place and wire of rev A, its clock tree and its pins.
[frozen]
start = "$base/6_final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "The top is frozen for the ECO; only the partition's views and GDS are new."

# Size of the ECO, held to the partition's bound
# The bound is the partition's, 336 cells, 1% of the rev A layout of commit
# 2976a49 and a little under 1% of the present one's 34,194. The top itself
# should show none.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 336

[[goal]]
figure = "cells_removed"
max = 336

[[goal]]
figure = "cells_resized"
max = 336

# Every new net and every net that gains a pin is routed again, which no
# 1% of cells can bound, so this figure is recorded alone.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# The rev B partition, hardened and placed four times
[[macro]]
name = "rtmr_quad"
lef = "build/rtmr_quad_eco/rtmr_quad.lef"
gds = "build/rtmr_quad_eco/6_final.gds"
lib = { slow = "build/rtmr_quad_eco/rtmr_quad_ss.lib", typical = "build/rtmr_quad_eco/rtmr_quad_tt.lib", fast = "build/rtmr_quad_eco/rtmr_quad_ff.lib" }
report = "build/signoff/rtmr_quad_eco/report.json"

# ---------------------------------------------------------------------------
# Fault of the own check that stands in for the frozen top
[[fault]]
name = "eco_top_moved"
build = "sed -i '0,/\\(- u_quad_1 rtmr_quad + FIXED ( [0-9]*\\)/s//\\14/' build/rtmr_core_eco/6_final.def"
command = "make own-eco-top-frozen"
says = "FAIL eco_top_frozen"
needs = ["build/rtmr_core/6_final.def", "build/rtmr_core/6_final.v", "build/rtmr_core_eco/6_final.def", "build/rtmr_core_eco/6_final.v"]
