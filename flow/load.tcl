# Session set-up shared by every stage, and the corners and fill of the last ones

set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {[info exists stage_netlist]} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $stage_netlist
    link_design $::env(LEVEL)
} else {
    read_db $stage_input
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Slow and fast corners
# Hold binds at the fast corner, so the stages from the clock tree on time
# both. The session's own libraries are the slow ones.
proc load_fast_corner {} {
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty $lib
    }
    define_scene slow -liberty $::env(LIB_FILES)
    define_scene fast -liberty $::env(FAST_LIB_FILES)
}

# Fill and the final database, DEF and netlist
# Plain fillers only, of both flavours, so that each gap takes the implant of
# its neighbours. The kit's decap cells carry M1 that can clash with the
# routed ways into nearby pins.
proc write_filled_layout {} {
    global results
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose

    write_db $results/6_final.odb
    write_def $results/6_final.def
    write_verilog $results/6_final.v
}
