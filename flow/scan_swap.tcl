# Scan flops, swapped in after the floorplan

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/load.tcl

# Swap
# Every DFFHQN becomes the SDFH of its size and flavour, with SE on scan_en.
# SDFH has only QN, like DFFHQN, so the function and the nets stay as they
# are; SI is stitched after the first global placement. The DFFASRHQNx1 flops
# of the reset synchronizers have no scan twin and stay out of the chains.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]

    # The kit's masters differ in their pins, so the flop is made anew under
    # its own name with the same nets.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $results/3_1_scan.odb
write_def $results/3_1_scan.def
