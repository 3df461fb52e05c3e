# Final timing on the extracted wires
# The stock report reads the SPEF once for all corners, which left hold at
# the fast corner a few picoseconds off sign-off's. Each corner reads it
# on its own here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(STAGE_REPORT_TCL)
