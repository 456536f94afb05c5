# Global routing, repair on routed wires, antennas and detailed routing

set stage_input $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/load.tcl
source flow/netlist.tcl

# Corners
load_fast_corner

# Layer adjustments
# M2 holds the cells' supply rails and every way into their M1 pins, so the
# global router leaves half of it to detailed routing. At the stock 25% on
# every layer the partition fills 23% of its tracks and no more than 85% of
# any gcell, and these settings change neither the wire length nor the
# worst gcell.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
set_global_routing_layer_adjustment M4-$top_layer 0.2

# Global route
# Overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $results/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
write_db $results/5_1_grt.odb

# Repair on the global routes
# Hold keeps 12 ps here, which leaves about 9 ps on extracted wires. With
# 10 ps one input register came out at 4 ps, and 15 ps cost another 1,175
# hold buffers and 13 ps of setup.
global_route -start_incremental
repair_design
repair_timing -setup_margin 30 -hold_margin 12
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
stage_reports 5_1_grt

# Antennas
# The kit has no diode cell, so violations get metal bridges only.
if {[check_antennas -report_file $results/5_1_grt.antenna.txt]} {
    repair_antennas "" -jumper_only
}

# Detailed route
# M1 carries only the ways into the cells' pins.
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $results/5_route.drc.rpt \
    -verbose 1
check_antennas -report_file $results/5_route.antenna.txt

write_db $results/5_route.odb
write_def $results/5_route.def

# Reports on extracted wires
# The database and the DEF are written first, because extraction drops the
# router's patches.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
stage_reports 5_route
report_clock_skew > $results/5_route.clock.txt
report_wire_length -summary > $results/5_route.wire.txt
