# Netlist and parasitics of one level's layout for the project's own checks

set stage $::env(STAGE)
set spef $::env(SPEF_FILE)
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/$stage.odb
write_verilog $::env(NETLIST_FILE)

# Routed stages are extracted with the kit's rules. Earlier stages have no
# wires, so the placement estimate stands in and the timing says so.
if {$stage in {5_route 6_final}} {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    puts "PARASITICS extracted at $stage"
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    puts "PARASITICS estimated from the placement at $stage"
}
