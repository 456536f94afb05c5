# Lane core top level: settings shared by every mode (ps, fF)

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Loads
set_load 4.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The 256x32 SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Clock domain crossings
# cfg_clk and core_clk are asynchronous. Every path between them ends at a
# synchronizer or at data held still behind a synchronized request, so each is
# bounded to one core_clk period without the clock trees, and hold across is
# not checked.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 909
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# Both resets are asserted at any time and released through their own
# synchronizers, so the path into each synchronizer is bounded to one core_clk
# period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] 909
# The reset inputs carry no clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
