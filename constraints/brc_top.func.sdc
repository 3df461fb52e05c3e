# Top, functional mode (ps, fF)

set here [file dirname [info script]]
source [file join $here brc_top.clocks.sdc]

# Functional mode holds the clock muxes on the functional clocks and every
# scan flip-flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional use. The clock muxes are built from
# AND-OR gates that scan_mode alone does not block, so the idle clock is held
# too.
set_case_analysis 0 [get_ports scan_clk]

source [file join $here brc_top.environment.sdc]
source [file join $here brc_top.context.sdc]
source [file join $here brc_top.ports.sdc]

# scan chain ends
# With scan_en at 0 no flop takes scan_in, and scan_out only shows a chain's
# last lockup latch. A chain's first stage may sit in the acq_clk domain, so
# scan_in is bounded as an asynchronous port at the faster clock's period
# rather than timed against core_clk.
set_max_delay -ignore_clock_latency 800 -from [get_ports scan_in[*]]
# Nothing takes scan_in in this mode, so it has no hold relation.
set_false_path -hold -from [get_ports scan_in[*]]

# scan links
# A partition's scan inputs reach only the scan inputs of its scan flops,
# which scan_en (0 here) never selects, and scan_out only carries a chain's
# last lockup latch. The partition's timing view cannot see the case value,
# so these links would be timed as half-cycle core_clk paths. They are
# bounded like crossings instead, since links between partitions change
# clock, and a crossing must keep its bound. The bound runs through the
# partition pins, which are hierarchical pins in the flat design.
set_max_delay -ignore_clock_latency 888.888 -through [get_pins u_band*/scan_in*]
# The same links have no hold relation in functional mode.
set_false_path -hold -through [get_pins u_band*/scan_in*]
# scan_out is read only while shifting, and its last lockup latch may sit
# in any of the partition's clock domains, so it is bounded as a crossing.
set_max_delay -ignore_clock_latency 888.888 -to [get_ports scan_out[*]]
# The tester reads scan_out only while shifting, so it has no hold relation here.
set_false_path -hold -to [get_ports scan_out[*]]
