# Quad-lane partition, rev B: sign-off configuration of the ECO
include = ["signoff/rtmr_quad.limits.toml", "signoff/rtmr_quad_common.toml"]
design = "designs/rtmr_quad_eco.json"

[vars]
# The routed rev A partition that the ECO starts from
base = "build/rtmr_quad"

[files]
synth = "build/rtmr_quad_eco/1_synth.v"
def = "build/rtmr_quad_eco/6_final.def"
gds = "build/rtmr_quad_eco/6_final.gds"

# The ECO leaves the partition's ports, pins, outline, placement and clock
# tree as rev A has them. The new flops are the clock tree's only new sinks.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_lane_*.u_tx.u_elastic.window[*][5]$_DFF*", "u_lane_*.u_tx.u_elastic.near_empty$_DFF_P_", "u_lane_*.u_tx.u_elastic.expire_sas$_DFFE_PP_", "u_lane_*.u_tx.u_elastic.triple_open$_DFFE_PP_"]
reason = "Rev B adds eight flops to each lane's elastic buffer (the triple bit, bit 5 of the five head window slots since release 1.2 put the rejoin mark at bit 4, near_empty, expire_sas and triple_open), each on a clock leaf of its lane's gated clock."

# Size of the ECO
# The bound is 1% of the 33,655 cells besides fill of the rev A layout of
# commit 2976a49, taps and the 4 SRAMs among them. The present rev A holds
# 34,194, so 336 is a little under its 1% (341). Added and moved cells
# together stay under it, and so do removed and resized cells.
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

# PHY pin order of the south edge, which the ECO leaves as rev A's
[[rebuilt]]
committed = "doc/rtmr_quad_pin_order.txt"
built = "build/handoff/revB/rtmr_quad_pin_order.txt"

# ---------------------------------------------------------------------------
# Faults of the own checks of the ECO
# The rev B partition's DEF is damaged in place: 2% of its cells moved one
# site east, or its first scan flop and its clock net renamed so that the
# flop looks added on a clock net of its own.
[[fault]]
name = "eco_cells_moved_rev_b"
build = "make build/own/bad/rtmr_quad_moved.def OWN_BAD_DEF=build/rtmr_quad_eco/6_final.def && cp build/own/bad/rtmr_quad_moved.def build/rtmr_quad_eco/6_final.def"
command = "make own-eco-size"
says = "FAIL eco_size"
needs = ["build/rtmr_quad/6_final.def", "build/rtmr_quad_eco/6_final.def"]

[[fault]]
name = "eco_flop_on_new_clock_net"
build = "make build/own/bad/rtmr_quad_clock_net.def OWN_BAD_DEF=build/rtmr_quad_eco/6_final.def && cp build/own/bad/rtmr_quad_clock_net.def build/rtmr_quad_eco/6_final.def"
command = "make own-eco-clock"
says = "FAIL clock_leaf_"
needs = ["build/rtmr_quad/6_final.def", "build/rtmr_quad_eco/6_final.def"]
