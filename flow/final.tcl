# ----------------------------------------------------------------------------
# final.tcl  -  clock and slack report of the final layout
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_report.tcl]

# The final report reads its SPEF once. It is read again for each corner,
# so that the fast corner's hold is not taken from the slow reading.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_clock_trees $::env(REPORTS_DIR)/6_clocks.txt
