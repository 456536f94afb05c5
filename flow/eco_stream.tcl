# GDS of a rev B level: its DEF merged with the layouts of the cells and
# macros, as in rev A's final stage. The rev B top's database is not read,
# so nothing of it can change. The LEFs are named relative to the DEF's
# folder.
set results $::env(RESULTS_DIR)
set lyt $results/$::env(TOP).lyt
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
