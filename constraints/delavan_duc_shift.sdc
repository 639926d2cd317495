# ----------------------------------------------------------------------------
# delavan_duc_shift.sdc  -  scan shift mode constraints
# ----------------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts every chain at 100 MHz.
create_clock -name core_clk  -period 10000 [get_ports core_clk]
create_clock -name lane_clk0 -period 10000 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 10000 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 10000 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 10000 [get_ports lane_clk3]
create_clock -name hclk      -period 10000 [get_ports hclk]

set_clock_uncertainty -setup  27 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty        300 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty        120 [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high for the whole shift, which selects the scan inputs
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] delavan_duc_common.sdc]
source [file join [file dirname [file normalize [info script]]] delavan_duc_drivers.sdc]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The tester drives and samples every port at half its period, against the
# mean arrival of the port's own clock, lanes included.
set tester_budget 5000

foreach {clock inputs outputs} {
  core_clk   {frame_strobe scan_en}                   {ant_data ant_valid ant_mark}
  hclk       {hsel haddr htrans hwrite hsize hwdata
              hready hresetn}                         {hreadyout hresp hrdata irq}
  lane_clk0  {lane_data0 lane_ctrl0}                  {}
  lane_clk1  {lane_data1 lane_ctrl1}                  {}
  lane_clk2  {lane_data2 lane_ctrl2}                  {}
  lane_clk3  {lane_data3 lane_ctrl3}                  {}
} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $tester_budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0              [get_ports $inputs]
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $tester_budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0              [get_ports $outputs]
  }
}

# Chains 0 to 15 on core_clk, 16 and 17 on hclk, 18 to 21 on the lane clocks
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
    set_input_delay  {*}$outside -max $tester_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0              [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $tester_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0              [get_ports "scan_out\[$chain\]"]
  }
}
