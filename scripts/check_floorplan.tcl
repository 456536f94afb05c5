# Floorplan and scan targets of a level's layout and of the flow's settings

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/netlist.tcl

# Misses listed in signoff/pending
# A failed item whose name keys a row there is reported OPEN, not FAIL, but
# only while the row quotes the figure measured now, so that a changed miss
# fails until its row is written again.
set listed {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
            dict set listed $key $reason
        }
    }
    close $stream
}

# One PASS, OPEN or FAIL line a check; the script exits 1 if any fails.
set block [ord::get_db_block]
set failures 0
proc verdict {name ok text} {
    global failures listed
    if {$ok} {
        puts "PASS $name: $text"
        return
    }
    regexp {^[-+0-9.]+%?} $text figure
    if {[dict exists $listed $name] && [info exists figure]
        && [string first $figure [dict get $listed $name]] >= 0} {
        puts "OPEN $name: $text (listed in signoff/pending)"
        return
    }
    puts "FAIL $name: $text"
    incr failures
}
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Cells are on their rows only from detailed placement on.
set legalized [expr {$stage eq "3_place"}]

# Area of every instance, macros and taps included, fill aside
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}

# Outline, macros, keep-outs and pins of the level
source scripts/check_floorplan_$level.tcl

# Pin sides
# PHY pins on the south edge, all others on the north edge, all on M5.
set south {}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "side"}]
            set wanted_edge [expr {[string match phy_* $name] ? "south" : "north"}]
            if {$layer ne "M5" || $edge ne $wanted_edge} {
                lappend misplaced "$name ($layer, $edge)"
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# Routing layers
# Signals stay below the level's top layer; the grid has its straps and
# supply pins where the plan puts them.
set layer_plan {
    rtmr_quad {signal M6 straps {M1 M2 M5 M6} pins M6}
    rtmr_core {signal M7 straps {M1 M2 M5 M6 M7 M8 M9} pins M9}
}
set plan [dict get $layer_plan $level]
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] 1]
verdict routing_layers [expr {$signal_top eq [dict get $plan signal]}] "signal routing up to $signal_top, against [dict get $plan signal]"
set grid_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_pin_layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set straps [dict get $plan straps]
set grid_ok [expr {[dict keys $supply_pin_layers] eq [dict get $plan pins]}]
foreach layer $straps {
    if {![dict exists $grid_layers $layer]} {
        set grid_ok 0
    }
}
set highest [lindex $straps end]
foreach layer [dict keys $grid_layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]} {
        set grid_ok 0
    }
}
verdict grid_layers $grid_ok "grid on [lsort [dict keys $grid_layers]], supply pins on [dict keys $supply_pin_layers]; wanted straps on $straps, pins on [dict get $plan pins]"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
verdict supply_pins [expr {$open_supplies == 0}] "$open_supplies supply pins of cells on no net"
# Before detailed placement only the grid and the macros are judged.
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set grid_clean [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict grid_$net $grid_clean [expr {$grid_clean ? "every cell reaches the grid" : $message}]
}

# Scan chains
# SCAN_CHAINS names each clock and the scan ports of its chains. Every chain
# runs from scan_in[k] to scan_out[k] through SI and QN on flops of its own
# clock; together they hold every scan flop of the level once, and the chains
# of a clock differ by at most two flops (a synchronizer's two stages travel
# together).
# Scan inputs and ports that a net reaches, through the buffers and
# inverter pairs of repair
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            lappend ports [$port getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    list $inputs $ports
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
foreach {clock ports} $::env(SCAN_CHAINS) {
    set lengths {}
    foreach chain $ports {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set reached_out 0
        set foreign 0
        while {$net ne "NULL"} {
            set next "NULL"
            lassign [scan_loads $net] inputs ports
            if {"scan_out\[$chain\]" in $ports} {
                set reached_out 1
            }
            foreach iterm $inputs {
                set flop [$iterm getInst]
                dict incr scan_flops [$flop getName]
                incr length
                if {[clock_root $flop] ne $clock} {
                    incr foreign
                }
                set next [[$flop findITerm QN] getNet]
            }
            if {$reached_out || $length > [dict size $scan_flops]} break
            set net $next
        }
        lappend lengths $length
        verdict chain_$chain [expr {$reached_out && $foreign == 0}] "$length flops on $clock from scan_in\[$chain\] to [expr {$reached_out ? "scan_out\[$chain\]" : "a dead end"}], $foreign on another clock"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict chain_balance_$clock [expr {$spread <= 2}] "chain lengths $lengths"
}
set stray_flops 0
dict for {name count} $scan_flops {
    if {$count != 1} {
        incr stray_flops
    }
}
verdict chain_cover [expr {$stray_flops == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $stray_flops of them not in exactly one chain"
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flops left without a scan twin"

# Constraints
# Every endpoint is constrained in the flow's session.
sta::with_output_to_variable report {check_setup -unconstrained_endpoints}
verdict constrained [expr {[string trim $report] eq ""}] "check_setup -unconstrained_endpoints: [string trim [lindex [split $report \n] 0]]"

puts "CHECK $failures failed"
if {$failures} {
    exit 1
}
