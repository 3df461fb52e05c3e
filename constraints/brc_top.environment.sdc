# Top: loads and design rules

# chip context: output loads
# Outputs drive an input stage of the memory controller or the host interface
# (0.5 fF) over about 20 um of wire.
set_load 5 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [all_clocks]
set_max_fanout 24 [current_design]
