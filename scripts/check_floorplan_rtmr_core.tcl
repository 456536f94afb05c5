# Top: outline, partitions, SRAMs, keep-outs and port positions

# Outline
# About three times as wide as high.
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {$aspect >= 2.5 && $aspect <= 3.5}] [format "die %.1f by %.1f um, %.2f times as wide as high" [um [$die dx]] [um [$die dy]] $aspect]
puts [format "CHECK utilization at %s: %.2f%% with partitions, SRAMs and taps" $stage [expr {100.0 * $placed_area / $core_area}]]

# Partitions
# u_quad_0 to u_quad_3 in a row on the south edge, west to east, all R0, with
# channels of 8 to 12 um between them.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtmr_quad"} {
        regexp {u_quad_([0-3])} [$inst getName] -> index
        dict set partitions $index $inst
    }
}
verdict partition_count [expr {[dict size $partitions] == 4}] "[dict size $partitions] partitions"
set partition_top 0
for {set index 0} {$index < 4} {incr index} {
    set inst [dict get $partitions $index]
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    set south_gap [um [expr {[$box yMin] - [$core yMin]}]]
    verdict partition_$index [expr {[$inst getOrient] eq "R0" && $south_gap <= 4.5 && [$inst isFixed]}] [format "%s is %s, %.2f um above the core's south edge, %s" [$inst getName] [$inst getOrient] $south_gap [$inst getPlacementStatus]]
    if {$index > 0} {
        set channel [um [expr {[$box xMin] - [[[dict get $partitions [expr {$index - 1}]] getBBox] xMax]}]]
        verdict channel_$index [expr {$channel >= 8.0 && $channel <= 12.0}] [format "channel of %.2f um west of %s, against 8 to 12 um" $channel [$inst getName]]
    }
}
set west_gap [um [expr {[[[dict get $partitions 0] getBBox] xMin] - [$core xMin]}]]
set east_gap [um [expr {[$core xMax] - [[[dict get $partitions 3] getBBox] xMax]}]]
verdict partition_row [expr {$west_gap < 1.0 && $east_gap < 1.0}] [format "the row leaves %.2f um at the west end and %.2f um at the east end" $west_gap $east_gap]

# SRAMs
# The counter SRAM at the west end of the band, mirrored (MY), the trace SRAM
# at the east end in R0, both above the partitions and flush with the core.
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    incr srams
    set box [$inst getBBox]
    if {[string match *trace* [$inst getName]]} {
        set ok [expr {[$inst getOrient] eq "R0" && [$box xMax] == [$core xMax]}]
        set wanted "R0 at the east end"
    } else {
        set ok [expr {[$inst getOrient] eq "MY" && [$box xMin] == [$core xMin]}]
        set wanted "MY at the west end"
    }
    set ok [expr {$ok && [$box yMin] >= $partition_top && [$box yMax] <= [$core yMax] && [$inst isFixed]}]
    verdict sram_[lindex [split [$inst getName] .] 0] $ok [format "%s is %s at x %.2f to %.2f um, y %.2f um; wanted %s, above the partitions" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] $wanted]
}
verdict sram_count [expr {$srams == 2}] "$srams SRAMs of 256x32"

# Keep-outs
# Rows stop 2 um short of every partition and SRAM, so once the cells are on
# their rows none may lie closer.
if {$legalized} {
    set halo [ord::microns_to_dbu 2.0]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach keep_out $blocks {
            if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
                && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
                incr intruders
                break
            }
        }
    }
    verdict keep_out [expr {$intruders == 0}] "$intruders cells within 2 um of a partition or SRAM"
}

# PHY ports
# Each PHY port lies on the south edge straight below the partition pin that
# it feeds or that drives it. Port buffers and chains of hold buffers may
# stand between them, so the pin is found through up to sixteen buffers.
proc partition_pin {net} {
    set nets [list $net]
    set seen [list $net]
    for {set depth 0} {$depth <= 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$master eq "rtmr_quad"} {
                    return $iterm
                }
                if {![string match BUF* $master] && ![string match HB* $master]} continue
                foreach other [$inst getITerms] {
                    set far [$other getNet]
                    if {$far ne "NULL" && $far ni $seen && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                        lappend next $far
                        lappend seen $far
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}
set off_line {}
set phy_ports 0
foreach port [$block getBTerms] {
    if {![string match phy_* [$port getName]]} continue
    incr phy_ports
    set iterm [partition_pin [$port getNet]]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    if {$iterm eq ""} {
        lappend off_line "[$port getName] (no partition pin)"
        continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {abs($pin_x - $port_x) > [ord::microns_to_dbu 0.05]} {
        lappend off_line [format "%s (%.3f um off)" [$port getName] [um [expr {$port_x - $pin_x}]]]
    }
}
verdict phy_ports [expr {[llength $off_line] == 0 && $phy_ports > 0}] "$phy_ports PHY ports, [llength $off_line] not below their partition pin [lrange $off_line 0 3]"

# North ports
# The configuration streams, clocks, resets and scan ports within 30 um of the
# north edge's centre, core_clk at the centre.
set far_out {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [string match phy_* [$port getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set limit [expr {[$port getName] eq "core_clk" ? 1.0 : 30.0}]
    if {abs($x - $centre_x) > [ord::microns_to_dbu $limit]} {
        lappend far_out [$port getName]
    }
}
verdict north_ports [expr {[llength $far_out] == 0}] "[llength $far_out] north ports away from the centre [lrange $far_out 0 4]"
