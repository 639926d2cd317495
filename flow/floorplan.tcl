# ----------------------------------------------------------------------------
# floorplan.tcl  -  macros and pins of the Delavan-DUC floorplan
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]

# Core box in microns, shared with the macro and pin scripts
set block [ord::get_db_block]
set core  [$block getCoreArea]
set ::core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set ::core_x1 [ord::dbu_to_microns [$core xMax]]
set ::core_y1 [ord::dbu_to_microns [$core yMax]]
puts "Core: ($::core_x0, $::core_y0) to ($::core_x1, $::core_y1) um"

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
