# Fill, final database, netlist and GDS

set stage_input $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/load.tcl

# Fill
write_filled_layout

# GDS
source flow/stream.tcl
