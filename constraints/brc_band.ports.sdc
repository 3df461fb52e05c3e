# Band partition: functional port budgets

source /opt/signoff/sdc.tcl

# Every core port is registered inside, and its budget counts from the mean
# clock arrival at those registers. Of the 862 ps left after setup uncertainty,
# 130 ps stay inside: a port register up to 30 ps off the mean, its
# clock-to-output of about 55 ps at SS, an inverter and the port buffer. The
# top gets the other 732 ps for its own register and the wire across the
# strip. A -min of 0 means the top launches no earlier than our mean arrival,
# and flat timing checks the spine's skew against that.
set boundary_budget [expr {$core_period - 26.667 - 130.0}]
set core_inputs [get_ports {core_rst_n algn_go algn_hunt lo_phase[*] lo_valid
  cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_bad_parity cfg_commit}]
set core_outputs [get_ports {algn_ready smp_data[*] smp_marker tone_phase[*]
  tone_valid tone_commit cfg_rdata[*] cfg_rvalid stat_error}]

# chip context: core budgets
# core interface
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $boundary_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $boundary_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# chip context: lane budgets
# lane interface
# The lanes keep the top's 710 ps against the clock pin. The top adds a port
# buffer on each lane bit and one buffer on rx_clk, and we allow 20 ps of
# mismatch between the two either way.
set lane_inputs [get_ports {lane_data[*] lane_valid}]
set_input_delay -clock rx_clk -max 730 $lane_inputs
set_input_delay -clock rx_clk -min 690 $lane_inputs
