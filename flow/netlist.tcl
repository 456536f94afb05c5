# Netlist walks shared by the flow and the floorplan check

# Driver of a net, as an instance, or "" at a port or an open net
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_root {flop} {
    set iterm [$flop findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# Timing, electrical and area reports of a stage
proc stage_reports {stage} {
    global results
    set timing $results/$stage.timing.txt
    report_tns > $timing
    report_wns >> $timing
    report_worst_slack -max >> $timing
    report_worst_slack -min >> $timing
    report_checks -path_delay max -group_path_count 10 -format end >> $timing
    report_checks -path_delay min -group_path_count 10 -format end >> $timing
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/$stage.electrical.txt
    report_design_area > $results/$stage.area.txt
}
