# Flat timing of the lane core, with the four partitions read from their own netlist

set corner $::env(CORNER)
set mode $::env(MODE)
set stage $::env(STAGE)
set partitions {u_quad_0 u_quad_1 u_quad_2 u_quad_3}
set failures 0

proc verdict {name ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
    if {!$ok} {
        incr failures
    }
}

# A step that cannot run ends the session with its reason.
proc stop {text} {
    puts "FAIL flat_timing_$::corner\_$::mode: $text"
    puts "TIMING FAIL"
    exit 1
}

proc must {script} {
    if {[catch {uplevel 1 $script} message]} {
        stop "[lindex [split [string trim $script] \n] 0]: $message"
    }
}

foreach name {CORE_NETLIST QUAD_NETLIST CORE_SPEF QUAD_SPEF SDC_FILE} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        stop "missing [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
    }
}

# Design
# One thread a session, since make runs the sessions side by side.
if {[info commands set_thread_count] ne ""} {
    set_thread_count 1
}
foreach lib $::env(LIB_FILES) {
    must {read_liberty $lib}
}
must {read_verilog $::env(QUAD_NETLIST)}
must {read_verilog $::env(CORE_NETLIST)}
must {link_design rtmr_core}
foreach partition $partitions {
    set inside [llength [get_cells -quiet $partition/*]]
    if {$inside == 0} {
        stop "$partition is linked as a black box, not as the partition's netlist"
    }
}

# Parasitics
# The top's own nets first, then each partition's copy of its nets.
must {read_spef $::env(CORE_SPEF)}
foreach partition $partitions {
    must {read_spef -path $partition $::env(QUAD_SPEF)}
}
# Drivers of tie cells and of nets without loads get no parasitics and do
# not count.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "report_parasitic_annotation: unreadable: [string range $annotation 0 200]"
}
set unannotated {}
foreach name [split [string trim $annotation] \n] {
    if {[string match Found* $name] || [string trim $name] eq ""} continue
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        stop "report_parasitic_annotation: no pin [string trim $name]"
    }
    if {[string match TIE* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] == 0} continue
    lappend unannotated [get_full_name $pin]
}
verdict annotated_$corner\_$mode [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] loaded drivers without parasitics ($::env(PARASITICS)) [lrange $unannotated 0 3]"

# Constraints
# The port budgets follow the mean clock arrival once the tree is built.
set tree_built [expr {$stage ni {1_synth 2_floorplan 3_1_scan 3_2_global 3_3_stitch 3_place}}]
set ::clock_tree_built $tree_built
must {read_sdc $::env(SDC_FILE)}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
# The router's timer adds a note on nets without parasitics, which the
# annotation check above has judged already.
sta::with_output_to_variable report {check_setup -unconstrained_endpoints}
set report [join [lsearch -all -inline -not -regexp [split $report \n] {^\[WARNING STA-3366\]}] \n]
if {[string trim $report] eq ""} {
    set unconstrained 0
} elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> unconstrained]} {
    stop "check_setup: unreadable: [string range $report 0 200]"
}
verdict constrained_$corner\_$mode [expr {$unconstrained == 0}] "$unconstrained endpoints without a constraint"

# Slack
set report $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    set endpoint [expr {$path eq "" ? "none" : [get_full_name [$path pin]]}]
    if {![string is double -strict $slack] || $slack > 1e20} {
        stop "$check: no constrained path"
    }
    verdict $check\_$corner\_$mode [expr {$slack >= 0}] \
        [format "worst slack %.1f ps, total negative %.1f ps, worst endpoint %s" $slack $total $endpoint]
}

# Clock arrival at the registers
# Each register's arrival is taken midway between its early and late rising
# arrival, so the 5% derate does not count as skew. Port registers are those
# on paths to and from the top's functional ports, and those on either side
# of the partitions' pins.
if {$mode ne "func"} {
    puts "TIMING [expr {$failures ? "FAIL" : "PASS"}]"
    exit [expr {$failures ? 1 : 0}]
}
set limit $::env(SKEW_LIMIT)
if {!$tree_built} {
    verdict clock_tree_$corner "0" "no clock tree at $stage, so no arrival to judge"
    puts "TIMING FAIL"
    exit 1
}

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc clock_of {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $names] != 1} {
        return ""
    }
    return [lindex $names 0]
}

set register_arrival {}
set macro_arrival {}
set without_clock 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set clock [clock_of $pin]
    set time [arrival $pin]
    if {$clock eq "" || $time eq ""} {
        incr without_clock
        continue
    }
    if {[string match fake* [get_property $cell ref_name]]} {
        dict lappend macro_arrival $clock $time
    } else {
        dict set register_arrival [get_full_name $pin] [list $clock $time]
    }
}
verdict clocked_registers_$corner [expr {$without_clock == 0 && [dict size $register_arrival] > 0}] \
    "[dict size $register_arrival] registers with a clock arrival, $without_clock without"

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set off [expr {max($high - $mean, $mean - $low)}]
    list $low $high $mean $off
}

proc by_clock {pins} {
    global register_arrival
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $register_arrival $name]} {
            lassign [dict get $register_arrival $name] clock time
            dict set found $clock $name $time
        }
    }
    return $found
}

set all_times {}
dict for {pin entry} $register_arrival {
    lassign $entry clock time
    dict lappend all_times $clock $time
}
dict for {clock times} $all_times {
    lassign [spread $times] low high mean off
    puts [format "INFO insertion_%s_%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
}
dict for {clock times} $macro_arrival {
    lassign [spread $times] low high mean off
    puts [format "INFO sram_clock_%s_%s: %d SRAM clock pins, arrival %.1f to %.1f ps" $clock $corner [llength $times] $low $high]
}

# Registers of one side of a set of pins: startpoints of their fan-in and
# endpoints of their fan-out, as clock pins.
proc register_clock_pins {inputs outputs} {
    set pins {}
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[lmap pin [get_fanout -from $inputs -flat -endpoints_only] {$pin instance}]
    }
    if {[llength $outputs]} {
        lappend cells {*}[lmap pin [get_fanin -to $outputs -flat -startpoints_only] {$pin instance}]
    }
    foreach cell [lsort -unique $cells] {
        if {$cell eq "NULL" || $cell eq ""} continue
        lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    }
    return $pins
}

set functional_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_rx_idle[*] phy_tx_ready[*] cfg_in_* cfg_out_ready}]
set functional_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_idle[*] phy_rate[*] cfg_in_ready cfg_out_*}]
set groups [dict create ports [register_clock_pins $functional_inputs $functional_outputs]]
set boundary_inputs {}
set boundary_outputs {}
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        if {[string match phy_* [get_name $pin]] || [get_name $pin] in {core_clk scan_en} || [string match scan_* [get_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend boundary_inputs $pin
        } else {
            lappend boundary_outputs $pin
        }
    }
}
# A pin of a partition is both the end of the top's paths and the start of
# its own, so both sides are taken.
dict set groups boundary [concat \
    [register_clock_pins $boundary_inputs $boundary_outputs] \
    [register_clock_pins {} $boundary_inputs] \
    [register_clock_pins $boundary_outputs {}]]

dict for {group pins} $groups {
    set found [by_clock $pins]
    if {![dict size $found]} {
        verdict port_skew_$group\_$corner 0 "no registers found"
        continue
    }
    dict for {clock times} $found {
        lassign [spread [dict values $times]] low high mean off
        verdict port_skew_$group\_$clock\_$corner [expr {$off <= $limit}] [format \
            "%d registers, arrival %.1f to %.1f ps, skew %.1f ps, farthest %.1f ps from the mean of %.1f ps (at most %s)" \
            [dict size $times] $low $high [expr {$high - $low}] $off $mean $limit]
    }
}

puts "TIMING [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
