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
# Input hold margin
# ----------------------------------------------------------------------------

# Repair gives every data input 10 ps more hold than the handed-off
# constraints ask. In run 21 the flow read the frame strobe, AHB and scan
# inputs' hold at FF about 5 ps better than the hand-off's constraint check,
# which found five of them up to 1.9 ps short with ideal input edges. In
# run 31 the flow read +6.8 ps at worst where the check found lane_data0[19]
# 1.1 ps short in scan shift, so the lanes take the margin too.
set input_hold_margin 10

# ----------------------------------------------------------------------------
# Lanes, west edge
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data$lane lane_ctrl$lane"]
  set lane_outside [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$lane_outside -max 3800 $lane_inputs
  set_input_delay {*}$lane_outside -min -$input_hold_margin $lane_inputs
}

set_input_delay {*}[at_mean_arrival core_clk] -min -$input_hold_margin [get_ports {frame_strobe scan_en}]
set_input_delay {*}[at_mean_arrival hclk] -min -$input_hold_margin \
  [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]

foreach {first last clock} {
   0 15 core_clk
  16 17 hclk
  18 18 lane_clk0
  19 19 lane_clk1
  20 20 lane_clk2
  21 21 lane_clk3
} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -min -$input_hold_margin [get_ports "scan_in\[$chain\]"]
  }
}
