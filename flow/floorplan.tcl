# Floorplan: outline, macros, pins, taps and power grid

set stage_netlist $::env(RESULTS_DIR)/1_synth.v
source flow/load.tcl

# Outline, macros and pins
source flow/$::env(LEVEL)_floorplan.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Taps
# Rows are kept 2 um clear of every macro and block. Each cell is then
# within 25 um of a tap, inside the kit's 30 um.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

# Power grid
source flow/$::env(LEVEL)_pdn.tcl
pdngen

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
