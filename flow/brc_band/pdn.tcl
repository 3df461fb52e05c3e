# Partition supply: M1 and M2 rails under the rows, M5 straps as the pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name partition -voltage_domains CORE -pins M5

add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)

add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
