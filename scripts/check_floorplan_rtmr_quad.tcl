# Partition: utilization, SRAM column, keep-outs and PHY pin order

# Utilization
# The floorplan sizes the core so that the synthesized cells, grown for scan,
# taps, repair and the tree, fill 52% of the core that the SRAM column leaves,
# and records both areas. The placed and routed figure is the project's own
# utilization check.
set area_report [open $results/2_floorplan.area.txt]
set planned_area [lindex [gets $area_report] 1]
set free_area [lindex [gets $area_report] 1]
close $area_report
set utilization [expr {100.0 * $planned_area / $free_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 0.5}] [format "%.2f%% planned at the floorplan, against 52%%" $utilization]
puts [format "CHECK utilization at %s: %.2f%% with taps, scan and repair" $stage [expr {100.0 * ($placed_area - $macro_area) / $free_area}]]

# SRAM column
# Four macros in a 2 by 2 block at the core's centre: lanes 0 and 1 west in
# R0, lanes 2 and 3 east in MY, lanes 0 and 3 in the lower row.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {u_lane_([0-3])} [$inst getName] -> lane
        dict set macros $lane $inst
    }
}
verdict macro_count [expr {[dict size $macros] == 4}] "[dict size $macros] SRAMs, one for each lane"
set wanted {0 {R0 west south} 1 {R0 west north} 2 {MY east north} 3 {MY east south}}
dict for {lane inst} $macros {
    lassign [dict get $wanted $lane] orientation side row
    set box [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < 2 * $centre_x}]
    set south [expr {[$box yMin] + [$box yMax] < 2 * $centre_y}]
    set ok [expr {[$inst getOrient] eq $orientation && $west == ($side eq "west") && $south == ($row eq "south")
                  && [$inst isFixed]}]
    verdict macro_lane_$lane $ok "[$inst getName] is [$inst getOrient], [expr {$west ? "west" : "east"}], [expr {$south ? "south" : "north"}], [$inst getPlacementStatus]; wanted $orientation, $side, $row, fixed"
}
set xs {}
set ys {}
dict for {lane inst} $macros {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set column [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $column column_x0 column_y0 column_x1 column_y1
set offset_x [um [expr {($column_x0 + $column_x1) / 2 - $centre_x}]]
set offset_y [um [expr {($column_y0 + $column_y1) / 2 - $centre_y}]]
verdict macro_column [expr {abs($offset_x) < 0.5 && abs($offset_y) < 1.5}] [format "column centre %.2f um, %.2f um off the core's centre" $offset_x $offset_y]
set band_south [um [expr {$column_y0 - [$core yMin]}]]
set band_north [um [expr {[$core yMax] - $column_y1}]]
verdict port_bands [expr {$band_south >= 10.0 && $band_north >= 10.0}] [format "bands of %.1f um south and %.1f um north of the column for the port registers" $band_south $band_north]

# Macro legality
# Inside the core and clear of each other.
set illegal {}
dict for {lane inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] leaves the core"
    }
    dict for {other other_inst} $macros {
        if {$other <= $lane} continue
        set other_box [$other_inst getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other_inst getName]"
        }
    }
}
verdict macro_legal [expr {[llength $illegal] == 0}] [expr {[llength $illegal] ? [join $illegal "; "] : "every SRAM inside the core, none overlapping"}]

# Keep-outs
# The SRAM column and a halo of 2 um round it are closed to cells: by a
# placement blockage from the floorplan on, and, once the cells are on their
# rows, by no cell lying there.
set halo [ord::microns_to_dbu 2.0]
set keep_out [list [expr {$column_x0 - $halo}] [expr {$column_y0 - $halo}] [expr {$column_x1 + $halo}] [expr {$column_y1 + $halo}]]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keep_out 0] && [$box yMin] <= [lindex $keep_out 1]
        && [$box xMax] >= [lindex $keep_out 2] && [$box yMax] >= [lindex $keep_out 3]} {
        set covered 1
    }
}
verdict keep_out_blockage $covered "placement blockage over the SRAM column and its 2 um halo: [expr {$covered ? "present" : "missing"}]"
if {$legalized} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $keep_out 0] && [$box xMin] < [lindex $keep_out 2]
            && [$box yMax] > [lindex $keep_out 1] && [$box yMin] < [lindex $keep_out 3]} {
            incr intruders
        }
    }
    verdict keep_out [expr {$intruders == 0}] "$intruders cells inside the 2 um halo of the SRAM column"
}

# Placement legality
# Cells are on their rows only from detailed placement on.
if {$legalized} {
    set legal [expr {![catch {check_placement} message]}]
    verdict placement $legal [expr {$legal ? "check_placement is clean" : $message}]
}

# PHY pin order
# The PHY pins in the order of the PHY pinout, lane 0 at the west and each
# lane in its quarter of the south edge.
set phy_pinout {
    phy_rx_data 40
    phy_rx_valid 1
    phy_rx_idle 1
    phy_tx_ready 1
    phy_tx_data 40
    phy_tx_valid 1
    phy_tx_idle 1
    phy_rate 3
}
set expected {}
for {set lane 0} {$lane < 4} {incr lane} {
    foreach {bus width} $phy_pinout {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend expected "$bus\[[expr {$lane * $width + $bit}]\]"
        }
    }
}
set south {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= [$die yMin]} {
                lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$port getName]]
            }
        }
    }
}
set order {}
foreach entry [lsort -integer -index 0 $south] {
    lappend order [lindex $entry 1]
}
set first_wrong -1
for {set index 0} {$index < max([llength $expected], [llength $order])} {incr index} {
    if {[lindex $expected $index] ne [lindex $order $index]} {
        set first_wrong $index
        break
    }
}
verdict pin_order [expr {$first_wrong < 0}] [expr {$first_wrong < 0 ? "[llength $order] PHY pins in the pinout order, lane 0 west" : "PHY pin [lindex $expected $first_wrong] is out of order"}]
set lane_width [expr {[$core dx] / 4.0}]
set strays 0
foreach entry $south {
    lassign $entry x name
    regexp {\[(\d+)\]} $name -> bit
    set width [dict get $phy_pinout [lindex [split $name {[}] 0]]
    set lane [expr {$bit / $width}]
    if {$x < [$core xMin] + $lane * $lane_width || $x > [$core xMin] + ($lane + 1) * $lane_width} {
        incr strays
    }
}
verdict pin_lanes [expr {$strays == 0}] "$strays PHY pins outside their lane's quarter of the south edge"

