# Band partition: drivers and derates, which the top supplies once our timing views stand in

# chip context: port drivers
# Data pins are driven by the top's channel repeaters, clock pins by a spine tap
# or the rx clock buffer at the south edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk rx_clk scan_clk}]

# chip context: derates
# 5% on-chip variation on every cell and net delay
set_timing_derate -early 0.95
set_timing_derate -late 1.05
