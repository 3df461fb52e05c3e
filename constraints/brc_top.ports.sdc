# Top: functional port budgets

source /opt/signoff/sdc.tcl

# chip context: lane budgets
# lanes, against the rx clock pin
foreach band $bands {
  set_input_delay -clock band${band}_rx_clk 710 [get_ports "band${band}_lane_data[*] band${band}_lane_valid"]
}

# chip context: composite budgets
# composite output, against the acq_clk pin
set_output_delay -clock acq_clk -max 360 [get_ports {comp_data[*] comp_valid}]
set_output_delay -clock acq_clk -min 0 [get_ports {comp_data[*] comp_valid}]
set_input_delay -clock acq_clk 360 [get_ports comp_ready]

# chip context: configuration budgets
# configuration, against the mean core_clk arrival
set cfg_budget 445
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside $cfg_budget [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_output_delay {*}$outside -max $cfg_budget [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
