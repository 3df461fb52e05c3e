# Deliberately bad input: clocks of the clock_ocv stand-in
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name acq_clk -period 800 [get_ports acq_clk]
foreach band {0 1 2 3 4 5 6 7} {
  create_clock -name band${band}_rx_clk -period 1777.777 [get_ports band${band}_rx_clk]
}

# A derate of 20% either way, so that the two chains part by more than the
# skew limit while the insertion stays within its own
set_timing_derate -early 0.80
set_timing_derate -late 1.20
