# Lane core top level, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

# Functional mode holds scan shift off, so every lane clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source constraints/rtmr_core_common.sdc

# Port budgets
# The specification gives the PHY ports 590 ps and the configuration streams
# 1.6 ns on each side of the mean clock arrival. Scan ports, which carry no
# function here, get half their clock's cycle.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*] phy_rx_idle[*] phy_tx_ready[*]}]
set phy_outputs [get_ports {phy_tx_data[*] phy_tx_valid[*] phy_tx_idle[*] phy_rate[*]}]
set_input_delay {*}$core_arrival -max 590 $phy_inputs
set_input_delay {*}$core_arrival -min 0 $phy_inputs
set_output_delay {*}$core_arrival -max 590 $phy_outputs
set_output_delay {*}$core_arrival -min 0 $phy_outputs

set cfg_inputs [get_ports {cfg_in_data[*] cfg_in_first cfg_in_last cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_first cfg_out_last cfg_out_valid}]
set_input_delay {*}$cfg_arrival -max 1600 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 1600 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max 455 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 455 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs

# The configuration chain runs on cfg_clk.
set_input_delay {*}$cfg_arrival -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$cfg_arrival -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[20]}]
