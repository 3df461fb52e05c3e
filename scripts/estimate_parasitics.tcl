# Parasitics of a placed level, estimated from its placement, in place of
# extracted ones until the level is routed
read_db $::env(ODB_FILE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
