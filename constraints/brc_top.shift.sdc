# Top, scan shift mode (ps, fF)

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
set_case_analysis 0 [get_ports {core_clk acq_clk band*_rx_clk}]
# The top's clock mux puts scan_clk on the core_clk spine, but each partition
# takes scan_clk from its own scan_clk pin and holds its core_clk pin at 0 in
# this mode. Once the tree is built, every partition has a spine tap of its
# own, and the taps are held at 0 too, so that the flat design sees no
# second, earlier scan_clk at the partition registers. Before the tree the
# partitions share their clock net with the top's registers, which keep it.
set core_taps {}
foreach tap [get_pins -of_objects [get_nets -of_objects [get_pins u_band*/core_clk]] -filter "direction == output"] {
  set loads [get_pins -of_objects [get_nets -of_objects $tap] -filter "direction == input"]
  if { [lsearch -not -glob [lmap load $loads { get_full_name $load }] u_band*/core_clk] < 0 } {
    lappend core_taps $tap
  }
}
if { [llength $core_taps] } {
  set_case_analysis 0 $core_taps
}

# resets
# The resets still reach their synchronizers' clear pins, which shift on
# scan_clk, so they stay bounded as asynchronous inputs.
set_max_delay -ignore_clock_latency 888.888 -from [get_ports {core_rst_n acq_rst_n}]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n acq_rst_n}]
# The lane resets pass straight to the partitions' synchronizers, and the
# bound runs through the partition pins, as in functional mode.
set_max_delay -ignore_clock_latency 888.888 -through [get_pins u_band*/rx_rst_n]
# An asynchronous input has no hold relation.
set_false_path -hold -through [get_pins u_band*/rx_rst_n]

source [file join $here brc_top.environment.sdc]
source [file join $here brc_top.context.sdc]
source /opt/signoff/sdc.tcl

# chip context: shift budgets
# ports
# Every register is on scan_clk, so every data port is timed against it, with
# 3 ns of the 10 ns cycle outside on each side. The last partition's lockup
# latch launches scan_out on the falling edge, 300 um from the port, which
# leaves the half cycle minus this budget for the way out.
set shift_budget 3000
set shift_inputs [get_ports {band*_lane_data[*] band*_lane_valid comp_ready
  cfg_in_data[*] cfg_in_valid cfg_out_ready scan_in[*]}]
set shift_outputs [get_ports {comp_data[*] comp_valid cfg_in_ready
  cfg_out_data[*] cfg_out_valid scan_out[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
