# Top, for the timing views and the layout flow (ps, fF)

set here [file dirname [info script]]
source [file join $here brc_top.clocks.sdc]

# scan_clk
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode is left free, so scan_clk and the functional clocks share every
# register behind the clock muxes. Only the mux select decides which one
# arrives, so they never meet, and the groups apply behind the muxes alone.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk acq_clk band*_rx_clk}]

source [file join $here brc_top.environment.sdc]
source [file join $here brc_top.ports.sdc]

# test ports
# scan_en and scan_mode stay free here, so the chains are timed on scan_clk
# and get their hold repair. The sign-off modes hold both by case analysis.
set shift_budget 3000
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $shift_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $shift_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# scan links
# A partition's scan inputs are read only while scan_en is 1, when every
# register runs on scan_clk. Their setup on the functional clocks is left
# out so that repair does not buffer them for a half cycle of core_clk; hold
# stays for repair.
set_false_path -setup -from [get_clocks {core_clk acq_clk band*_rx_clk}] -through [get_pins u_band*/scan_in*]
