# Synthesis of one level with gatesyn; the settings come in the environment

set top $::env(TOP)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# Libraries
# Standard cells come first, because the first Liberty file sets the time
# unit (ps); the macros' views, in ns, follow.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}

# Cells
# The Makefile's list bars every flop without a scan twin. DFFASRHQNx1 stays
# allowed: the reset synchronizers need its asynchronous clear and are kept
# out of the chains. Clock gates are only instantiated, never inferred.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their names, values and polarity from the RTL, so that the
# equivalence check and the sign-off comparison with the RTL pair them one to
# one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top -ignore_assertions]
foreach parameter $::env(RTL_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach box $::env(BLACK_BOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# High effort: at the partition 3.9% fewer cells and 11 ps more setup slack
# on the transmit loop after placement than the default effort, with the
# same registers (runs/cells.rst).
synthesize -stages $results/1_synth.stages -effort high

report_results > $results/1_synth.results.txt
report_cell_usage > $results/1_synth.cells.txt
report_checks -path_count 20 > $results/1_synth.paths.txt
write_netlist $results/1_synth.v
