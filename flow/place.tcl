# Repair and detailed placement

set stage_input $::env(RESULTS_DIR)/3_3_stitch.odb
source flow/load.tcl
source flow/netlist.tcl

# Every port that switches gets its own buffer beside its pin.
buffer_ports

# scan_en is a constant in both modes, yet reaches every flop, so it gets a
# buffer tree as well (-case_ports). The kit times the SI pins whatever SE
# holds, so the chains are timed and repaired all the same.
estimate_parasitics -placement
repair_design -case_ports

# Setup on ideal clocks, before the clock tree
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
stage_reports 3_place
check_routability -report_file $results/3_place.congestion.rpt > $results/3_place.congestion.txt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
