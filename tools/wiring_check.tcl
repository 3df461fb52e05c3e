# Opens, dead ends and rings of the routed wires, counted by the router
set ::wiring_faults [check_wiring -verbose]
