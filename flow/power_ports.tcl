# Functional constraints as the timer resolves them, for their port lines
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_cmd_units -time ns -capacitance pF -resistance kOhm
write_sdc -digits 9 $::env(PORTS_SDC)
