# Wire values for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value of 51 ohm/um is far above M4 and M5 (19 to
# 20 ohm/um), which carry every clock net, and it over-builds the tree. We
# estimate clock wires as M5 instead.
set_wire_rc -clock -layer M5
