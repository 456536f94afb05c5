# Quad-lane partition, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 909 [get_ports core_clk]

# Functional mode holds scan shift off, so every lane clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/rtmr_quad_common.sdc

# Port budgets
# The top gives its PHY ports 590 ps on each side of the mean clock arrival.
# Its port buffer and the wire up to our south pins take about 40 ps of that,
# so we see 630 ps outside and keep 909 - 630 = 279 ps for our own pin register.
# Crossbar, register, event, trace and scan pins split the cycle evenly with
# the top, 455 ps outside on each side. The partition reset comes from a
# register of the top's reset tree and is budgeted like those pins.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_rx_idle[*] phy_tx_ready[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_idle[*] phy_rate[*]}]
set_input_delay {*}$core_arrival -max 630 $phy_inputs
set_input_delay {*}$core_arrival -min 0 $phy_inputs
set_output_delay {*}$core_arrival -max 630 $phy_outputs
set_output_delay {*}$core_arrival -min 0 $phy_outputs

set north_inputs [get_ports {xbar_tx_word[*] xbar_tx_valid[*] reg_req_* core_rst_n scan_in[*]}]
set north_outputs [get_ports {xbar_rx_word[*] xbar_rx_valid[*] evt_pulse[*] trn_state[*] trn_change[*] reg_rsp_* scan_out[*]}]
set_input_delay {*}$core_arrival -max 455 $north_inputs
set_input_delay {*}$core_arrival -min 0 $north_inputs
set_output_delay {*}$core_arrival -max 455 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs
