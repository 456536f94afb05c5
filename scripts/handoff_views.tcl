# Netlist and parasitics of one level's final layout for the hand-off

set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
    error "$::env(DATABASE) holds [$block getName], not $::env(LEVEL)"
}

# Netlist
# Fill and taps have no signal pins and no timing view, so they stay out.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)

# Parasitics
# The kit's setRC.tcl gives the via resistances in kohm, the Liberty unit,
# while extraction takes ohms from the technology. The kit has one set of
# extraction rules, so this one SPEF serves every corner.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
        puts "via $via [expr {$kohm * 1000.0}] ohm"
    }
}
close $rc
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
