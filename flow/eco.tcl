# Rev B ECO on the routed and filled rev A partition

set stage_input $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
source flow/netlist.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Corners
load_fast_corner

# Worst setup slack at SS of the paths into the transmit loop's registers
proc loop_slack {} {
    set ends [find_timing_paths -path_delay max -to [get_cells {u_lane_*.u_tx.u_elastic.*}] -group_path_count 1 -scenes slow]
    if {[llength $ends] == 0} {
        error "no timed path into the transmit loop"
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# Cells and wires as they stand, for the figures of the ECO
proc layout_state {} {
    set cells {}
    set wires {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$wire count] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list $cells $wires]
}

# Rev A
extract_parasitics -ext_model_file $rules -for_timing
set slack_before [loop_slack]
lassign [layout_state] cells_before wires_before
puts "rev A: [dict size $cells_before] cells, transmit loop slack [lindex $slack_before 0] ps at [lindex $slack_before 1]"

remove_fillers
global_route -start_incremental

# Netlist patch
# Each line of the patch names a new net, flop or cell, a pin to connect, a
# reader to move onto a new net, or a cell to remove. Nets are given by name,
# by a port, or by the pin of a rev A cell that drives them.
set new_cells {}
set new_flops {}
set touched {}

proc net_of {reference} {
    global block touched
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
        }
    }
    if {$net eq "NULL"} {
        error "no net for $reference"
    }
    dict set touched [$net getName] 1
    return $net
}

# Names keep their brackets escaped, as rev A's registers do.
proc new_instance {name master_name} {
    global block
    set name [string map {[ \\[ ] \\]} $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "cell $name could not be created"
    }
    return $inst
}

set patch [open $::env(ECO_PATCH)]
set moved_readers 0
set removed_cells 0
while {[gets $patch line] >= 0} {
    set fields [lassign $line kind]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $fields 0]
        }
        flop {
            lassign $fields name master
            set inst [new_instance $name $master]
            lappend new_flops $inst
            lappend new_cells $inst
        }
        cell {
            lassign $fields name master
            lappend new_cells [new_instance $name $master]
        }
        connect {
            lassign $fields name pin reference
            [[$block findInst $name] findITerm $pin] connect [net_of $reference]
        }
        move {
            lassign $fields name pin reference
            set iterm [[$block findInst $name] findITerm $pin]
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect [net_of $reference]
            incr moved_readers
        }
        remove {
            set inst [$block findInst [lindex $fields 0]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
            odb::dbInst_destroy $inst
            incr removed_cells
        }
        default {
            error "unknown patch line: $line"
        }
    }
}
close $patch
puts "patch: [llength $new_cells] new cells, [llength $new_flops] of them flops, $moved_readers readers moved, $removed_cells cells removed"

# Placement
# A new cell starts at the mean place of the cells it connects to, new ones
# included, found over a few rounds. Every rev A cell is locked while the
# new ones are legalized, so that none of them moves.
set is_new {}
foreach inst $new_cells {
    dict set is_new $inst 1
}
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set fixed_neighbours {}
set new_neighbours {}
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[dict exists $is_new $neighbour]} {
                lappend moving $neighbour
            } else {
                lappend fixed [center $neighbour]
            }
        }
    }
    dict set fixed_neighbours $inst $fixed
    dict set new_neighbours $inst $moving
}
set place {}
set core [$block getCoreArea]
foreach inst $new_cells {
    dict set place $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $fixed_neighbours $inst]
        foreach neighbour [dict get $new_neighbours $inst] {
            lappend points [dict get $place $neighbour]
        }
        if {[llength $points] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set place $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $place $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
    global is_new
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells

# Clock and scan enable of the new flops
# A new flop takes the clock leaf and the scan enable of the nearest flop of
# its own lane's elastic buffer, so the tree gains sinks but no buffer.
proc lane_of {name} {
    lindex [split $name .] 0
}
proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set lane_flops {}
foreach flop [$block getInsts] {
    if {[dict exists $is_new $flop] || ![string match SDFH* [[$flop getMaster] getName]]} continue
    if {![string match u_lane_*.u_tx.u_elastic.* [$flop getName]]} continue
    dict lappend lane_flops [lane_of [$flop getName]] $flop
}
foreach flop $new_flops {
    set nearest ""
    foreach other [dict get $lane_flops [lane_of [$flop getName]]] {
        set gap [distance $flop $other]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $other
            set nearest_gap $gap
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    if {[clock_root $flop] ne "core_clk"} {
        error "[$flop getName] is not on core_clk"
    }
    puts "[$flop getName]: clock [[[$flop findITerm CLK] getNet] getName], scan enable [[[$flop findITerm SE] getNet] getName], beside [$nearest getName]"
}

# Scan chains
# The chains are traced from scan_in through SI and QN, buffers and inverters
# included. Each lane's new flops join one chain that already holds flops of
# that lane's elastic buffer, a different chain for every lane, so the
# chains stay balanced. A new flop goes in after the nearest flop of its lane
# on that chain, never after the last one, so no chain changes its end.
proc scan_successor {flop} {
    set work [list [[$flop findITerm QN] getNet]]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return $iterm
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                lappend work [[$inst findITerm Y] getNet]
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return $port
            }
        }
    }
    return ""
}
proc trace_chain {port} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set work [list $net]
    set seen {}
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                if {[dict exists $seen $inst]} {
                    error "scan chain from $port loops at [$inst getName]"
                }
                dict set seen $inst 1
                lappend chain $inst
                set work [list [[$inst findITerm QN] getNet]]
                break
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                lappend work [[$inst findITerm Y] getNet]
            }
        }
    }
    return $chain
}

set chain_ports {}
foreach {clock ports} $::env(SCAN_CHAINS) {
    foreach port $ports {
        lappend chain_ports $port
    }
}
set chains {}
foreach port $chain_ports {
    dict set chains $port [trace_chain "scan_in\[$port\]"]
    puts "chain $port: [llength [dict get $chains $port]] flops before"
}

# Lanes to chains: the assignment that keeps most of each lane's new flops
# beside flops of their own elastic buffer
set lanes [lsort -unique [lmap flop $new_flops {lane_of [$flop getName]}]]
if {[llength $lanes] > [llength $chain_ports]} {
    error "[llength $lanes] lanes for [llength $chain_ports] chains"
}
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}
set share {}
foreach lane $lanes {
    foreach port $chain_ports {
        set count 0
        foreach flop [dict get $chains $port] {
            if {[string match "$lane.u_tx.u_elastic.*" [$flop getName]]} {
                incr count
            }
        }
        dict set share $lane $port $count
    }
}
set best_score -1
foreach order [permutations $chain_ports] {
    set score 0
    set usable 1
    foreach lane $lanes port $order {
        if {$lane eq ""} continue
        set count [dict get $share $lane $port]
        if {$count == 0} {
            set usable 0
        }
        incr score $count
    }
    if {$usable && $score > $best_score} {
        set best_score $score
        set best_order $order
    }
}
if {$best_score < 0} {
    error "no chain assignment gives every lane a chain with flops of its elastic buffer"
}

set hold_pins {}
foreach flop $new_flops {
    lappend hold_pins [$flop findITerm D] [$flop findITerm SI]
}
foreach lane $lanes port [lrange $best_order 0 [expr {[llength $lanes] - 1}]] {
    puts "$lane joins chain $port, which holds [dict get $share $lane $port] flops of its elastic buffer"
    set chain [dict get $chains $port]
    set last [lindex $chain end]
    foreach flop $new_flops {
        if {[lane_of [$flop getName]] ne $lane} continue
        set nearest ""
        foreach other $chain {
            if {$other eq $last || ![string match "$lane.*" [$other getName]]} continue
            set gap [distance $flop $other]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $other
                set nearest_gap $gap
            }
        }
        if {$nearest eq ""} {
            error "chain $port has no flop of $lane"
        }

        # nearest, then the new flop, then the flop that followed nearest
        set next [scan_successor $nearest]
        if {$next eq "" || [string match *BTerm* $next]} {
            error "[$nearest getName] has no scan successor"
        }
        set net [$next getNet]
        lappend hold_pins $next
        $next disconnect
        [$flop findITerm SI] connect $net
        $next connect [[$flop findITerm QN] getNet]
        dict set touched [$net getName] 1
        dict set touched [[[$flop findITerm QN] getNet] getName] 1
        set chain [linsert $chain [expr {[lsearch -exact $chain $nearest] + 1}] $flop]
    }
    dict set chains $port $chain
}
foreach port $chain_ports {
    set traced [trace_chain "scan_in\[$port\]"]
    if {[llength $traced] != [llength [dict get $chains $port]]} {
        error "chain $port traces [llength $traced] flops, [llength [dict get $chains $port]] expected"
    }
    if {[scan_successor [lindex $traced end]] ne [$block findBTerm "scan_out\[$port\]"]} {
        error "chain $port no longer ends on scan_out\[$port\]"
    }
    puts "chain $port: [llength $traced] flops after"
}
global_connect

# Routing
# Every net whose pins changed loses its wires and is routed again. The
# rest keep theirs. Long rerouted nets can break the antenna rule again,
# and the kit has no diode, so bridges mend them and the router runs again.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
proc route_changes {} {
    global touched results bottom_layer top_layer rerouted_nets
    set block [ord::get_db_block]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            dict set rerouted_nets $name 1
        }
    }
    set touched {}
    global_route -end_incremental
    set drc_report $results/6_eco.drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    for {set round 0} {$round < 3 && [check_antennas -report_file $results/6_eco.antenna.txt]} {incr round} {
        repair_antennas "" -jumper_only
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
    }
    if {[file size $drc_report] > 0} {
        error "detailed routing left violations, see $drc_report"
    }
}
set rerouted_nets {}
route_changes
extract_parasitics -ext_model_file $rules -for_timing

# Hold of the new paths
# The new flops' inputs and the scan inputs that now follow a new flop keep
# at least 10 ps of hold at FF, about what rev A's routed paths keep. A pin
# short of that gets buffers of rev A's hold kind right in front of it.
set hold_margin 10.0
proc hold_slack {iterm} {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -scenes fast]
    if {[llength $ends] == 0} {
        return 1e30
    }
    get_property [lindex $ends 0] slack
}
global_route -start_incremental
set hold_buffers 0
foreach iterm $hold_pins {
    set inst [$iterm getInst]
    for {set count 0} {$count < 4 && [hold_slack $iterm] < $hold_margin} {incr count} {
        set slack [hold_slack $iterm]
        lassign [center $inst] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location $location -buffer_name eco_hold -net_name eco_hold]
        set buffer [$block findInst [get_full_name $buffer]]
        dict set is_new $buffer 1
        lappend new_cells $buffer
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] eq "SIGNAL"} {
                dict set touched [[$buffer_pin getNet] getName] 1
            }
        }
        incr hold_buffers
        puts [format "hold buffer %s before %s/%s, slack was %.1f ps" [$buffer getName] [$inst getName] [[$iterm getMTerm] getName] $slack]
    }
}
if {$hold_buffers} {
    global_connect
    legalize_new_cells
    route_changes
    extract_parasitics -ext_model_file $rules -for_timing
} else {
    global_route -end_incremental
}
set rerouted_nets [dict size $rerouted_nets]

# Timing of rev B
set slack_after [loop_slack]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco*]] -format end -group_path_count 10
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco*]] -format end -group_path_count 10

# Fill
write_filled_layout

# Figures
# Cells against the rev A database by name, master and place, and nets by
# their wires. Added and moved cells must stay under 1% of rev A's cells.
lassign [layout_state] cells_after wires_after
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        incr resized
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        incr moved
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
    }
}
set rerouted 0
dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
        incr rerouted
    }
}
set rev_a_cells [dict size $cells_before]
set limit [expr {$rev_a_cells / 100}]
set report [open $results/eco.txt w]
puts $report "rev A cells (fill aside): $rev_a_cells"
puts $report "cells added: $added"
puts $report "cells removed: $removed"
puts $report "cells resized: $resized"
puts $report "cells moved: $moved"
puts $report "readers moved to new nets: $moved_readers"
puts $report "nets rerouted: $rerouted ($rerouted_nets with pins changed)"
puts $report [format "added and moved: %d of at most %d (1%% of rev A's cells): %s" [expr {$added + $moved}] $limit \
    [expr {$added + $moved <= $limit ? "PASS" : "FAIL"}]]
puts $report [format "transmit loop setup slack at SS: %.1f ps before (%s), %.1f ps after (%s)" \
    [lindex $slack_before 0] [lindex $slack_before 1] [lindex $slack_after 0] [lindex $slack_after 1]]
close $report

# GDS
source flow/stream.tcl
