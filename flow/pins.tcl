# ----------------------------------------------------------------------------
# pins.tcl  -  ports by interface and edge
# ----------------------------------------------------------------------------

suppress_message PPL 70

set die [[ord::get_db_block] getDieArea]
set ::die_width  [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]

# West and east pins on M4, north and south pins on M5, on their tracks
# (offset 0.012, pitch 0.048) and pushed onto the die edge. The pins of a
# row are spread about the given centre at the given pitch, in list order:
# west and east from north to south, north and south from west to east.
proc place_pin_row {edge names centre pitch} {
  set count [llength $names]
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  set step  [expr {$edge in {west east} ? -$pitch : $pitch}]
  set first [expr {$centre - ($count - 1) * $step / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {0.012 + round(($first + $index * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc macro_centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Lanes: west, each beside its input buffer
# ----------------------------------------------------------------------------

foreach inst [find_macros_by fakeregfile_64x64 u_lane*.u_buffer.u_macro] {
  regexp {u_lane(\d+)} [$inst getName] -> lane
  set names [concat lane_rst_n$lane lane_clk$lane lane_ctrl$lane [bus_bits lane_data$lane 31 0]]
  place_pin_row west $names [macro_centre $inst y] 0.576
}

# ----------------------------------------------------------------------------
# AHB-Lite and interrupt: north, above the profile banks
# ----------------------------------------------------------------------------

set profile [lindex [find_macros_by fakeregfile_128x64 u_context.u_profile_bank*.u_macro] 0]
set names [concat hclk hresetn hsel [bus_bits htrans 1 0] hwrite [bus_bits hsize 2 0] hready \
             [bus_bits haddr 15 0] [bus_bits hwdata 31 0] hreadyout hresp [bus_bits hrdata 31 0] irq]
place_pin_row north $names [macro_centre $profile x] 0.48

# ----------------------------------------------------------------------------
# Core clock, reset and frame strobe: north, in the middle
# ----------------------------------------------------------------------------

place_pin_row north {frame_strobe core_clk core_rst_n} [expr {$::die_width / 2}] 2.0

# ----------------------------------------------------------------------------
# Antenna output: east, beside the output registers
# ----------------------------------------------------------------------------

place_pin_row east [concat ant_mark ant_valid [bus_bits ant_data 127 0]] [expr {$::die_height / 2}] 0.96

# ----------------------------------------------------------------------------
# Scan: south, lane chains under the lanes, hclk chains next, the core
# chains spread over the rest
# ----------------------------------------------------------------------------

set scan_pitch 0.96
place_pin_row south [list scan_in\[18\] scan_out\[18\] scan_in\[19\] scan_out\[19\] \
                          scan_in\[20\] scan_out\[20\] scan_in\[21\] scan_out\[21\]] 6.0 $scan_pitch
place_pin_row south [list scan_in\[16\] scan_out\[16\] scan_in\[17\] scan_out\[17\]] 14.0 $scan_pitch

set core_span_x0 [expr {0.12 * $::die_width}]
set core_span    [expr {$::die_width - $core_span_x0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set centre [expr {$core_span_x0 + ($chain + 0.5) * $core_span / 16}]
  place_pin_row south [list scan_in\[$chain\] scan_out\[$chain\]] $centre $scan_pitch
}

place_pin_row south scan_en [expr {$core_span_x0 + $core_span / 2}] $scan_pitch
