# Deliberately bad input for the netlist bench: in a copy of the top's
# netlist, u_band5's lo_valid is tied low, which cuts that partition's
# correction loop.
/^ *brc_band u_band5 (/,/); *$/s/\.lo_valid([^)]*)/.lo_valid(1'b0)/
