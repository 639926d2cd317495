# ----------------------------------------------------------------------------
# post_global_place.tcl  -  scan stitching, port buffers, spare cells
# ----------------------------------------------------------------------------

# The spares come after the chains, so that no spare flop joins one.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/spares.tcl
