# ----------------------------------------------------------------------------
# route.tcl  -  clock and slack report after global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_report.tcl]

report_clock_trees $::env(REPORTS_DIR)/5_clocks_grt.txt
