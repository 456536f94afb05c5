# Fill, final database, netlist and GDS

set stage_input $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/load.tcl

# Fill
# Plain fillers only, of both flavours, so that each gap takes the implant of
# its neighbours. The kit's decap cells carry M1 that can clash with the
# routed ways into nearby pins.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# GDS
source flow/stream.tcl
