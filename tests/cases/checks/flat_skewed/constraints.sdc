# Deliberately bad input: clocks of the flat_skewed stand-in, used for every mode
create_clock -name core_clk -period 888.888 [get_ports core_clk]
create_clock -name acq_clk -period 800 [get_ports acq_clk]
foreach band {0 1 2 3 4 5 6 7} {
  create_clock -name band${band}_rx_clk -period 1777.777 [get_ports band${band}_rx_clk]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
