# Hand-off SDC of one level and mode: written from the project's constraints,
# or read back alone, on the level's final netlist and parasitics

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(LEVEL)
read_spef $::env(SPEF_FILE)

# The project's constraints place the port delays against the mean clock
# arrival of the built tree, through the sign-off command's procedures. The
# written file keeps what they resolved to, a reference pin for each port
# delay, and needs none of them. scripts/handoff_sdc.sh fails on any error
# or warning between the two marks.
set ::clock_tree_built 1
puts "READ_SDC begin $::env(SDC_FILE)"
flush stdout
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    puts "Error: $message"
    puts "READ_SDC end"
    exit 1
}
puts "READ_SDC end"
flush stdout

if {[info exists ::env(OUTPUT_FILE)]} {
    write_sdc -no_timestamp $::env(OUTPUT_FILE).body
    set body [open $::env(OUTPUT_FILE).body]
    set output [open $::env(OUTPUT_FILE) w]
    puts $output "# $::env(LEVEL) in $::env(MODE) mode, resolved on the final layout from $::env(SDC_FILE), which gives the reasons for its exceptions"
    fcopy $body $output
    close $body
    close $output
    file delete $::env(OUTPUT_FILE).body
}

# Figures that the written file must reproduce when read back
# Beside the worst slacks, the slacks of all endpoints are summed in fs, so
# that a port delay or exception lost on the way shows even off the worst
# path.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set count 0
regexp {There (?:are|is) (\d+) unconstrained} $unconstrained -> count
set figures [list unconstrained $count]
foreach side {max min} {
    lappend figures worst_$side [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    set timed 0
    set total 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e10} {
            incr timed
            incr total [expr {round($slack * 1000)}]
        }
    }
    lappend figures timed_$side $timed sum_fs_$side $total
}
puts "TIMING $figures"
