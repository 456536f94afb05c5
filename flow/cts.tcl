# Clock tree, then setup and hold repair on the propagated clock

set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/load.tcl
source flow/netlist.tcl

# Corners
load_fast_corner

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers that talk to them. Their pins come off the
# clock before the tree and are hung on their lane's tree after it.
set sram_roots {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach pin {wclk rclk clk} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend pins $pin
        }
    }
    dict set sram_roots $inst [list [[$inst findITerm [lindex $pins 0]] getNet] $pins]
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
    }
}

# Tree
# Clock wires are priced on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um, which the tree would else buffer for. The 30 ps skew bound is
# the plan's limit for port registers. Leaves drive at most 18 registers,
# two under the 20 for which the tree sets its slew, so that every leaf can
# take two more flops in a later ECO.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 \
    -sink_clustering_size 18

# SRAM clock buffers
# Each SRAM gets a BUFx12f of its own beside its clock pins, fed straight
# from its lane's clock gate. Its two pins load 50 fF, several leaves'
# worth, so no leaf can take them. Fed one level above the leaves, the SRAM
# is clocked about one buffer ahead of its registers (25 ps at the fast
# corner), which covers half of the 50 ps hold of its inputs and gives the
# read data that time too.
# At the top the SRAMs hang on the clock port's net, which the tree has
# turned into its root. There the buffer goes one level above the leaf of
# the nearest register instead, as in the partition.
proc leaf_parent {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach flop [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [net_driver [[$best findITerm CLK] getNet]]
    return [[$leaf findITerm A] getNet]
}

dict for {inst root_pins} $sram_roots {
    lassign $root_pins root pins
    if {[llength [$root getBTerms]]} {
        set root [leaf_parent $inst]
        puts "[$inst getName] clocked from [$root getName]"
    }
    set load_pins {}
    foreach pin $pins {
        [$inst findITerm $pin] connect $root
        lappend load_pins "[$inst getName]/$pin"
    }

    # 3 um out from the pins, past the SRAM's halo
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -3.0 : 3.0}]
    set location [list [expr {[ord::dbu_to_microns $pin_x] + $outward}] [ord::dbu_to_microns $pin_y]]
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
        -load_pins $load_pins \
        -location $location \
        -buffer_name ${name}_clock \
        -net_name ${name}_clock
}

# Tree checks
# Every clock gate drives tree buffers alone, and in each lane a leaf among
# the decision loop's registers has room for the ECO's two flops.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set buffers 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            error "[$inst getName] drives [[$iterm getInst] getName] without a tree"
        }
        incr buffers
    }
    puts "[$inst getName]: $buffers tree buffers"
}

if {$::env(LEVEL) eq "rtmr_quad"} {
    set loop_registers {window_count ring_head fill above high below since due_sas due_sata del_ok_sas del_ok_sata rot pair owed phase}
    set fanout {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict incr fanout [[[$inst findITerm CLK] getNet] getName]
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        set loop_leaves {}
        foreach inst [$block getInsts] {
            if {![regexp "^u_lane_${lane}\\.u_tx\\.u_elastic\\.(\[a-z_\]+)" [$inst getName] -> register]} continue
            if {$register ni $loop_registers} continue
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set loop_leaves $leaf [dict get $fanout $leaf]
        }
        set least [tcl::mathfunc::min {*}[dict values $loop_leaves]]
        puts "lane $lane: [dict size $loop_leaves] loop leaves, the lightest with $least registers"
        if {$least > 18} {
            error "lane $lane has no loop leaf with room for two more flops"
        }
    }
}

# Repair
# Port budgets now count from the tree's mean arrival. Setup keeps 30 ps for
# the wires to come, and hold 10 ps for them and for timing in the top.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup_margin 30 -hold_margin 10
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_cts -out_file $results/4_cts.tree.txt
report_clock_skew > $results/4_cts.clock.txt
report_clock_latency -scenes slow >> $results/4_cts.clock.txt
report_clock_latency -scenes fast >> $results/4_cts.clock.txt
stage_reports 4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
