# Views of the placed partition for the top

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl

# One timing model a corner, and the LEF abstract in the slow session
set corner $::env(VIEW_CORNER)
estimate_parasitics -placement
write_timing_model -library_name rtmr_quad_$corner $results/rtmr_quad_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/rtmr_quad.lef
}
