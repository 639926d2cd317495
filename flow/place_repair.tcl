# ----------------------------------------------------------------------------
# place_repair.tcl  -  setup repair after detailed placement
# ----------------------------------------------------------------------------

# Setup is repaired on placed wires before the clock tree, so that the tree
# starts from a placement that meets timing. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
