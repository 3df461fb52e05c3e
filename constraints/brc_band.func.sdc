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
# The chains run through core_clk registers, and the top drives and reads them
# from its own, so they keep the core budget here.
set_input_delay {*}$outside -max $boundary_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $boundary_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
