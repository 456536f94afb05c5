# Fill, final database, netlist and GDS

set stage_input $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/load.tcl

# Fill
# Plain fillers only, of both flavours, so that each gap takes the implant of
# its neighbours. The kit's decap cells carry M1 that can clash with the
# routed ways into nearby pins.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# GDS
# KLayout merges the cells' layouts into the DEF with the platform's layer
# map. Its technology file names the LEFs relative to the DEF's folder, or
# the GDS loses its vias. The SRAM model has no layout and stays a black box.
set lyt $results/rtmr_quad.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) \
    --reference-dir $results
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$::env(TOP) \
    -rd in_def=$results/6_final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd seal_file= \
    -rd out_file=$results/6_final.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py \
    > $results/6_final.gds.log 2>@1
