# Quad-lane partition: sign-off configuration
include = ["signoff/rtmr_quad.limits.toml", "signoff/rtmr_quad_common.toml"]
design = "designs/rtmr_quad.json"

[vars]
# The layout stage judged; CI's early run takes the placed one.
stage = "6_final"

[files]
synth = "build/rtmr_quad/1_synth.v"
def = "build/rtmr_quad/$stage.def"
gds = "build/rtmr_quad/6_final.gds"

# PHY pin order of the south edge, as handed to chip integration. make
# writes the built one from the routed partition with scripts/pin_order.py.
[[rebuilt]]
committed = "doc/rtmr_quad_pin_order.txt"
built = "build/handoff/revA/rtmr_quad_pin_order.txt"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# Each is planted in a copy of the project and its build. A damaged file that
# the own checks derive from a database is first made current by make, so
# that the check reads the damage and not a fresh copy.
[[fault]]
name = "scan_enable_tied_quad"
build = "make build/own/bad/rtmr_quad_scan_enable.v && cp build/own/bad/rtmr_quad_scan_enable.v build/own/6_final/rtmr_quad.v"
command = "make own-scan-quad"
says = "FAIL chain_"
needs = ["build/rtmr_quad/6_final.odb", "build/own/6_final/rtmr_quad.v"]

[[fault]]
name = "rows_longer"
build = "make build/own/bad/rtmr_quad_rows.def && cp build/own/bad/rtmr_quad_rows.def build/rtmr_quad/6_final.def"
command = "make own-utilization"
says = "FAIL utilization"
needs = ["build/rtmr_quad/6_final.def"]

# The fill stage adds and moves no cell, so the ECO size check holds the
# filled DEF against the routed one. The fault moves 2% of the cells.
[[fault]]
name = "eco_cells_moved"
build = "make build/own/bad/rtmr_quad_moved.def && cp build/own/bad/rtmr_quad_moved.def build/rtmr_quad/6_final.def"
command = "make own-eco-size OWN_ECO_BEFORE=build/rtmr_quad/5_route.def OWN_ECO_AFTER=build/rtmr_quad/6_final.def"
says = "FAIL eco_size"
needs = ["build/rtmr_quad/5_route.def", "build/rtmr_quad/6_final.def"]
