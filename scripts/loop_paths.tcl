# Worst setup paths of the transmit loop at SS, from a routed partition's
# netlist and parasitics

foreach name {NETLIST SPEF SDC_FILE LIB_FILES REPORT_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL loop_paths: $name is not set"
        exit 1
    }
}

if {[catch {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design rtmr_quad
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
} message]} {
    puts "FAIL loop_paths: $message"
    exit 1
}

# The loop ends in the decision's registers of tx_elastic: window, fill and
# its flags, interval and rotation state, pointers and queue.
set endpoints [get_pins u_lane_*.u_tx.u_elastic.*/D]
if {[llength $endpoints] == 0} {
    puts "FAIL loop_paths: no register of tx_elastic found"
    exit 1
}
report_checks -path_delay max -to $endpoints -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $::env(REPORT_FILE)
set loop_slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoints] 0] slack]
puts [format "loop_slack_ps %.1f" $loop_slack]
