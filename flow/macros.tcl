# ----------------------------------------------------------------------------
# macros.tcl  -  SRAM placement along the data flow
# ----------------------------------------------------------------------------

# Macros are found by master and instance name, numbered by the digit in the
# unit name (u_lane2, u_history5). Positions are in microns from the core's
# lower left corner.

proc find_macros_by {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set index 0
      regexp {(\d+)\.} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  if {$found eq ""} {
    utl::error FLW 910 "no $master matches $pattern"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Corners start on the site grid; place_macro then puts the pins on their
# tracks, which can move a macro by up to half a track. Returns the top
# edge, from the core's lower edge.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set ::site_width [ord::dbu_to_microns [$site getWidth]]
set ::row_height [ord::dbu_to_microns [$site getHeight]]

proc put_macro {inst x y orientation} {
  set x [expr {$::core_x0 + floor($x / $::site_width) * $::site_width}]
  set y [expr {$::core_y0 + floor($y / $::row_height) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] - $::core_y0}]
}

# A macro whose pins face west starts 6 sites past a multiple of 8 sites
# (0.432 um, nine M4 and M5 tracks), where release 1.0's profile and history
# macros stood. Run 19 put the profile column and the west history macros on
# the track grid itself and left 1,476 router violations along their pin
# edges.
proc pin_phase {x} {
  set sites [expr {int(floor($x / $::site_width))}]
  set sites [expr {$sites - (($sites - 6) % 8)}]
  return [expr {$sites * $::site_width}]
}

# Even gaps between a column of macros of one height, and half a gap at
# either end
proc column_places {count height span} {
  set gap [expr {($span - $count * $height) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$span - ($i + 0.5) * $gap - ($i + 1) * $height}]
  }
  return $places
}

set core_width  [expr {$::core_x1 - $::core_x0}]
set core_height [expr {$::core_y1 - $::core_y0}]

# Channels beside macro pins: 14 um of rows after the 2 um row halo each side
set channel 18.0

# ----------------------------------------------------------------------------
# Input buffers: west edge, mirrored so the pins face the lane logic
# ----------------------------------------------------------------------------

set buffers [find_macros_by fakeregfile_64x64 u_lane*.u_buffer.u_macro]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
foreach inst $buffers y [column_places [llength $buffers] $buffer_height $core_height] {
  put_macro $inst 0 $y MY
}

# ----------------------------------------------------------------------------
# Ramp and profile banks: one column west of the engine, pins facing the
# context manager and gain stage, with the AHB slave above them
# ----------------------------------------------------------------------------

set column_x [pin_phase [expr {0.16 * $core_width}]]
set ramp     [find_macros_by fakeram7_256x32 u_gain.u_ramp_table.u_macro]
set profiles [find_macros_by fakeregfile_128x64 u_context.u_profile_bank*.u_macro]

# Stacked a row apart, so that snapping cannot make them overlap
set y 0
foreach inst [concat $ramp $profiles] {
  set y [expr {[put_macro $inst $column_x $y R0] + $::row_height}]
}
set column_right [expr {$column_x + [lindex [macro_size [lindex $ramp 0]] 0]}]

# ----------------------------------------------------------------------------
# Coefficients: a column east of the MAC array, pins facing it
# ----------------------------------------------------------------------------

set coefficient_x [pin_phase [expr {0.64 * $core_width}]]
set coefficients  [find_macros_by fakeregfile_64x64 u_engine.u_coef*.u_macro]
lassign [macro_size [lindex $coefficients 0]] coefficient_width coefficient_height
foreach inst $coefficients y [column_places [llength $coefficients] $coefficient_height $core_height] {
  put_macro $inst $coefficient_x $y R0
}

# ----------------------------------------------------------------------------
# Histories: rows of four along the south and north edges, the MAC array
# between them
# ----------------------------------------------------------------------------

# Each row holds two back-to-back pairs, pins facing out of the pair into
# channels, so every macro side is either abutted or beside rows.
set histories [find_macros_by fakeregfile_128x64 u_engine.u_history*.u_macro]
lassign [macro_size [lindex $histories 0]] history_width history_height
set first_pair [pin_phase [expr {$column_right + $channel + 8 * $::site_width}]]
set last_pair  [pin_phase [expr {$coefficient_x - $channel - 2 * $history_width}]]

# The second macro of a pair stands one site clear of the first. The macro is
# 154.8 sites wide, so the nearest grid place leaves the two blockages 10 nm
# apart, which breaks metal spacing on M1 to M3.
set pair_step [expr {(ceil($history_width / $::site_width) + 1.5) * $::site_width}]

foreach row {south north} insts [list [lrange $histories 0 3] [lrange $histories 4 7]] {
  set y [expr {$row eq "south" ? 0 : $core_height - $history_height}]
  lassign $insts west_a west_b east_a east_b
  put_macro $west_a $first_pair $y R0
  put_macro $west_b [expr {$first_pair + $pair_step}] $y MY
  put_macro $east_a $last_pair $y R0
  put_macro $east_b [expr {$last_pair + $pair_step}] $y MY
}
