# Top: drivers and derates, which a chip-level analysis replaces with its own

# chip context: port drivers
# Data pins are driven by the output buffers of the PHYs, the memory controller
# and the host interface, clock pins by the last buffer of their source.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk acq_clk band*_rx_clk scan_clk}]

# chip context: derates
# 5% on-chip variation on every cell and net delay
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# chip context: SRAM derate
# The SRAM has a single timing view, so it takes 10% where the cells take 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
