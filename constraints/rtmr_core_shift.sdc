# Lane core top level, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Shift mode holds scan_en high, so the flops take their scan inputs and the
# lane clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/rtmr_core_common.sdc

# Port budgets
# Shift mode times the chains alone, so every port gets half the shift cycle
# on each side, on the clock of its chain.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

set core_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_rx_idle[*] phy_tx_ready[*]}]
set core_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_idle[*] phy_rate[*]}]
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready scan_in[20]}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_first cfg_out_last cfg_out_valid scan_out[20]}]
set_input_delay {*}$cfg_arrival -max 5000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 5000 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs
