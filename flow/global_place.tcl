# Global placement, timing driven

set stage_input $::env(RESULTS_DIR)/3_1_scan.odb
source flow/load.tcl

# The cells fill about 58% of the rows after the scan swap. A target density
# of 0.65 spreads them a little further, so that the router finds room in the
# bands beside the pins.
global_placement -timing_driven -routability_driven -density 0.65

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results/3_2_global.odb
write_def $results/3_2_global.def
