# Band partition: functional clocks and the crossings between them

set core_period 888.888
set rx_period 1777.777

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 53.334 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# rx_clk and core_clk
# The rx clock drifts against core_clk, so every path between them is bounded at
# the faster period as data delay alone and has no hold check. Clock groups would
# drop the bound, so they are not used.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Hold is meaningless between the drifting clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Gray pointers
# Every pointer bus must reach its synchronizer within 150 ps from bit to bit.
# Each bit is held to 120 ps of data delay, and the 30 ps left covers the skew
# between launching registers that sit side by side.
set_max_delay -ignore_clock_latency 120 -to [get_pins {u_elastic_buf.u_sync_wr_gray.stage1*/D u_elastic_buf.u_sync_rd_gray.stage1*/D}]

# rx_rst_n
# The lane reset comes straight from a top pin and is only seen through its
# reset synchronizer, so it is bounded as an asynchronous input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rx_rst_n]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports rx_rst_n]
