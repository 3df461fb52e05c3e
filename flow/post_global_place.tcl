# After global placement: input registers at their pins where the level
# names its core inputs, spare cells, then the scan chains, which take the
# spare flops in
if { [info exists ::env(PORT_REGISTER_INPUTS)] } {
  source [file join [file dirname [info script]] port_registers.tcl]
}
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
