# Session set-up shared by every stage: libraries, design, constraints, wires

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
