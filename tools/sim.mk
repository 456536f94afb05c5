# Commands of the project's own checks

# Four-state simulation of the RTL top
run_four_state = poppy sim

# Netlist and parasitics of a level's layout
own_pnr = laypnr -exit

# Flat timing of the whole hierarchy. The router's timer also times the
# registers behind a clock gate whose scan enable is held at 1 in shift mode,
# which OpenSTA leaves unclocked.
own_sta = laypnr -exit
