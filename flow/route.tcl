# ----------------------------------------------------------------------------
# route.tcl  -  slew repair, clock and slack report after global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_report.tcl]

# Hold buffers come in with the last timing repair, after the flow's own
# design repair, and some drove nets over the 320 ps slew limit of the
# cells (worst 453 ps at sign-off). Design rules are repaired once more on
# the global routes, with the slew margin that detailed routing takes up.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

report_clock_trees $::env(REPORTS_DIR)/5_clocks_grt.txt
report_tns
report_wns
report_worst_slack -min
