# Band partition, scan shift mode (ps, fF)

set here [file dirname [info script]]

# scan_clk
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode puts scan_clk on every clock mux, opens every clock gate and holds
# every scan flip-flop on its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low while shifting. The clock muxes are built
# from AND-OR gates that scan_mode alone does not block.
set_case_analysis 0 [get_ports {core_clk rx_clk}]

# rx_rst_n
# The lane reset still reaches its synchronizer's clear pins, which shift on
# scan_clk, so it stays bounded as an asynchronous input.
set_max_delay -ignore_clock_latency 888.888 -from [get_ports rx_rst_n]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports rx_rst_n]

source [file join $here brc_band.environment.sdc]
source [file join $here brc_band.context.sdc]
source /opt/signoff/sdc.tcl

# chip context: shift budgets
# ports
# Every register is on scan_clk, so every data port is timed against it, with
# 4 ns of the 10 ns cycle outside on each side.
set shift_budget 4000
set shift_inputs [get_ports {core_rst_n algn_go algn_hunt lo_phase[*] lo_valid
  cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_bad_parity cfg_commit
  lane_data[*] lane_valid scan_in[*]}]
set shift_outputs [get_ports {algn_ready smp_data[*] smp_marker tone_phase[*]
  tone_valid tone_commit cfg_rdata[*] cfg_rvalid stat_error scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
