# Band partition: loads and design rules

# chip context: output loads
# Outputs drive one of the top's channel repeaters (0.5 fF) over a stub of about
# 10 um of M4.
set_load 3 [all_outputs]

set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [all_clocks]
set_max_fanout 24 [current_design]
