# GDS of a level: its final DEF merged with the layouts of the cells and
# macros by KLayout (flow/stream.py), with the platform's layer map. Used by
# the final stage of rev A and by both rev B stages; no database is read, so
# the rev B top cannot change here. The technology file names the LEFs relative to the
# DEF's folder, or the GDS loses its vias. The SRAM model has no layout and
# stays a black box.
set results $::env(RESULTS_DIR)
set lyt $results/$::env(TOP).lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files $::env(TECH_LEF) {*}$::env(CELL_LEFS) \
    --reference-dir $results
exec klayout -zz \
    -rd design_name=$::env(TOP) \
    -rd in_def=$results/6_final.def \
    -rd in_files=$::env(GDS_FILES) \
    -rd out_file=$results/6_final.gds \
    -rd tech_file=$lyt \
    -rd allow_empty=fake.* \
    -r flow/stream.py \
    > $results/6_final.gds.log 2>@1
