# ----------------------------------------------------------------------------
# delavan_duc_func.sdc  -  functional mode constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period   904 [get_ports core_clk]
create_clock -name lane_clk0 -period 10850 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 10850 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 10850 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 10850 [get_ports lane_clk3]
create_clock -name hclk      -period  4000 [get_ports hclk]

set_clock_uncertainty -setup  27 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty        300 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty        120 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is low in operation, which selects the functional data inputs
# and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] delavan_duc_common.sdc]
source [file join [file dirname [file normalize [info script]]] delavan_duc_drivers.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lanes, west edge
# ----------------------------------------------------------------------------

# Each lane is source-synchronous with its own clock, so its budget counts
# from the clock pin and not from the mean arrival of the lane tree.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane_data$lane lane_ctrl$lane"]
  set_input_delay -clock lane_clk$lane -max 3800 $lane_inputs
  set_input_delay -clock lane_clk$lane -min  400 $lane_inputs
}

# ----------------------------------------------------------------------------
# Frame strobe, north edge
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 400 [get_ports frame_strobe]
set_input_delay {*}$core_outside -min   0 [get_ports frame_strobe]

# ----------------------------------------------------------------------------
# Antenna output, east edge
# ----------------------------------------------------------------------------

set antenna_outputs [get_ports {ant_data ant_valid ant_mark}]

set_output_delay {*}$core_outside -max 360 $antenna_outputs
set_output_delay {*}$core_outside -min   0 $antenna_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, north edge
# ----------------------------------------------------------------------------

set ahb_outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata irq}]

set_input_delay  {*}$ahb_outside -max 2000 $ahb_inputs
set_input_delay  {*}$ahb_outside -min    0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 2000 $ahb_outputs
set_output_delay {*}$ahb_outside -min    0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan, south edge
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 452 [get_ports scan_en]
set_input_delay {*}$core_outside -min   0 [get_ports scan_en]

# Chains 0 to 15 on core_clk, 16 and 17 on hclk, 18 to 21 on the lane clocks
foreach {first last clock budget} {
   0 15 core_clk    452
  16 17 hclk       2000
  18 18 lane_clk0  5425
  19 19 lane_clk1  5425
  20 20 lane_clk2  5425
  21 21 lane_clk3  5425
} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0       [get_ports "scan_out\[$chain\]"]
  }
}
