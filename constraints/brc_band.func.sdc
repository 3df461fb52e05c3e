# Band partition, functional mode (ps, fF)

set here [file dirname [info script]]
source [file join $here brc_band.clocks.sdc]

# Functional mode holds the clock muxes on the functional clocks and every
# scan flip-flop and clock gate on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional use. The clock muxes are built from
# AND-OR gates that scan_mode alone does not block, so the idle clock is held
# too.
set_case_analysis 0 [get_ports scan_clk]

source [file join $here brc_band.environment.sdc]
source [file join $here brc_band.context.sdc]
source [file join $here brc_band.ports.sdc]

# scan chain ends
# With scan_en at 0 no flop takes scan_in, and scan_out only shows a chain's
# last lockup latch, which the tester reads while shifting. A chain's first
# and last stages may sit in either clock domain, so both ports are bounded
# as asynchronous ports rather than timed against core_clk.
set_max_delay -ignore_clock_latency 888.888 -from [get_ports scan_in[*]]
# Nothing takes scan_in in this mode, so it has no hold relation.
set_false_path -hold -from [get_ports scan_in[*]]
# scan_out is bounded like the chain's input.
set_max_delay -ignore_clock_latency 888.888 -to [get_ports scan_out[*]]
# The tester reads scan_out only while shifting, so it has no hold relation here.
set_false_path -hold -to [get_ports scan_out[*]]
