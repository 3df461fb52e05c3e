# Top: functional clocks and the crossings between them

set core_period 888.888
set acq_period 800.0
set rx_period 1777.777
set bands {0 1 2 3 4 5 6 7}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.667 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# acq_clk
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]
set_clock_uncertainty -setup 24 [get_clocks acq_clk]
set_clock_uncertainty -hold 8 [get_clocks acq_clk]

# band0_rx_clk to band7_rx_clk
set periods [dict create core_clk $core_period acq_clk $acq_period]
foreach band $bands {
  create_clock -name band${band}_rx_clk -period $rx_period [get_ports band${band}_rx_clk]
  dict set periods band${band}_rx_clk $rx_period
}
set_clock_uncertainty -setup 53.334 [get_clocks band*_rx_clk]
set_clock_uncertainty -hold 8 [get_clocks band*_rx_clk]

# crossings
# The functional clocks have no fixed phase to each other, so every path between
# two of them is bounded at the faster period as data delay alone and has no
# hold check. Two rx clocks are held to the core period, the longest bound
# allowed. Clock groups would drop the bound, so they are not used. At this
# level the FIFO crosses between core_clk and acq_clk, and the scan links
# between partitions cross in functional mode, although they carry data only
# while shifting.
foreach launch [dict keys $periods] {
  foreach capture [dict keys $periods] {
    if {$launch eq $capture} continue
    set bound [expr {min([dict get $periods $launch], [dict get $periods $capture], $core_period)}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Gray pointers
# Every pointer bus must reach its synchronizer within 150 ps from bit to bit.
# Each bit is held to 120 ps of data delay, and the 30 ps left covers the skew
# between launching registers that sit side by side.
set_max_delay -ignore_clock_latency 120 -to [get_pins {u_out_fifo.u_write_gray_sync.stage1*/D u_out_fifo.u_read_gray_sync.stage1*/D}]

# resets
# core_rst_n and acq_rst_n reach only their reset synchronizers, so they are
# bounded as asynchronous inputs.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $acq_period -from [get_ports acq_rst_n]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports {core_rst_n acq_rst_n}]
# The lane resets pass straight to the partitions, whose synchronizers take
# them, so the bound runs through the partition pins. A partition pin ends
# the path only while the partition is a macro. In the flat design it is a
# hierarchical pin, which -to would not match.
set_max_delay -ignore_clock_latency $core_period -through [get_pins u_band*/rx_rst_n]
# An asynchronous input has no hold relation.
set_false_path -hold -through [get_pins u_band*/rx_rst_n]
