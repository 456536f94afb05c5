# Views of the partition for the top

set stage_input $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set ::clock_tree_built [expr {![string match 3_* $::env(VIEW_STAGE)]}]
source flow/load.tcl

# One timing model a corner, and the LEF abstract in the slow session
set corner $::env(VIEW_CORNER)
# Routed wires are extracted, placed ones estimated.
if {[string match 3_* $::env(VIEW_STAGE)]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
write_timing_model -library_name rtmr_quad_$corner $results/rtmr_quad_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/rtmr_quad.lef
    if {![string match 3_* $::env(VIEW_STAGE)]} {
        write_spef $results/rtmr_quad.spef
    }
}
