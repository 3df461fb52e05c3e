# Top: drivers, loads, design rules and on-chip variation

# Data pins are driven by the output buffers of the PHYs, the memory controller
# and the host interface, clock pins by the last buffer of their source.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk acq_clk band*_rx_clk scan_clk}]

# Outputs drive an input stage of the memory controller or the host interface
# (0.5 fF) over about 20 um of wire.
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [all_clocks]
set_max_fanout 24 [current_design]

# 5% on-chip variation on every cell and net delay
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a single timing view, so it takes 10% where the cells take 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
