# Quad-lane partition, scan shift mode (ps, fF)

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Shift mode holds scan_en high, so the flops take their scan inputs and the
# lane clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/rtmr_quad_common.sdc

# Port budgets
# Shift mode times the chains alone, so every port gets half the shift cycle
# on each side.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set data_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_rx_idle[*] phy_tx_ready[*] xbar_tx_word[*] xbar_tx_valid[*] reg_req_* core_rst_n scan_in[*]}]
set_input_delay {*}$core_arrival -max 5000 $data_inputs
set_input_delay {*}$core_arrival -min 0 $data_inputs
set_output_delay {*}$core_arrival -max 5000 [all_outputs]
set_output_delay {*}$core_arrival -min 0 [all_outputs]
