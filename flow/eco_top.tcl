# Rev B top: the routed rev A top read again with the rev B partition's
# abstract, and written out unchanged

set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_TOP_START)

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
