# ----------------------------------------------------------------------------
# delavan_duc_flow.sdc  -  layout constraints covering both modes
# ----------------------------------------------------------------------------

# Times in ps, loads in fF

# Placement, the clock trees and repair work in one mode, so the layout is
# built to the functional constraints with the tightest hold window of
# either mode at each port. Only the lanes differ: in scan shift the tester
# drives them from the lane tree's mean arrival with no minimum delay,
# which needs some 340 ps more delay at FF into the input buffers than the
# source-synchronous window of the functional mode.
#
# Repair sees ideal input edges, as the handed-off constraints do, so that
# every input meets hold at FF whatever drives it at the top. Sign-off
# times the same paths behind the driving cell, which only adds delay.
set ::skip_input_drivers 1
source [file join [file dirname [file normalize [info script]]] delavan_duc_func.sdc]

# ----------------------------------------------------------------------------
# Lanes, west edge
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data$lane lane_ctrl$lane"]
  set lane_outside [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$lane_outside -max 3800 $lane_inputs
  set_input_delay {*}$lane_outside -min    0 $lane_inputs
}
