# ----------------------------------------------------------------------------
# post_cts.tcl  -  SRAM clock taps, port budgets and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] clock_report.tcl]

set block [ord::get_db_block]
set lead  $::env(MACRO_CLOCK_LEAD)
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP_CELL)]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree of each clock
# ----------------------------------------------------------------------------

# Nets from the port through buffers, without the branches behind clock
# gates
proc tree_nets {port_name} {
  set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

proc register_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend latencies [get_property $pin arrival_max_rise]
    }
  }
  return $latencies
}

proc mean_register_latency {clock} {
  set latencies [register_latencies $clock]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getMTerm] ne "NULL" && ![catch {$iterm getBBox} pin_box]} {
    set box $pin_box
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own on the tree net that comes
# closest to the lead before the registers' mean at SS. The buffer stands at
# the nearest pin of that net, because tap wires hung on the tree slowed the
# hclk registers by 70 ps, and a second buffer drives a macro over 30 um
# away. A port net counts with the arrival at its root buffers.
proc tap_candidates {port_name} {
  set candidates {}
  foreach net [tree_nets $port_name] {
    set arrival ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        continue
      }
      lappend points [iterm_location $iterm]
    }
    if {$arrival eq ""} {
      set arrival [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {
        get_property [sta_pin $iterm] arrival_max_rise
      }]]
    }
    lappend candidates [list $net $arrival $points]
  }
  return $candidates
}

proc choose_tap {candidates x y target buffer_delay} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance 1e9
    set nearest {}
    foreach point $points {
      lassign $point pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) < $distance} {
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        set nearest $point
      }
    }
    # Wire at 0.4 ps/um, and 0.6 ps/um more to keep taps local
    set distance [ord::dbu_to_microns $distance]
    set cost [expr {abs($arrival + $buffer_delay + 0.4 * $distance - $target) + 0.6 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $nearest $distance]
    }
  }
  return $best
}

# Port budgets count from the registers' mean arrival, which the taps leave
# alone.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# First choice
set means {}
set taps {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm clock sink
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_register_latency $clock]
    dict set candidates $clock [tap_candidates $clock]
  }
  set target [expr {[dict get $means $clock] - $lead}]
  lassign [iterm_location $iterm] x y
  set buffer_delay [expr {$iterm eq $sink ? 25.0 : 25.0 + $::env(MACRO_GATE_DELAY)}]
  lassign [choose_tap [dict get $candidates $clock] $x $y $target $buffer_delay] net arrival location distance

  set name "clock_tap_[llength $taps]"
  set buffer [odb::dbInst_create $block $tap_master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set tap_net [odb::dbNet_create $block "${name}_net"]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  if {$distance > 30.0} {
    set end [odb::dbInst_create $block $tap_master "${name}_end"]
    $end setLocation $x $y
    $end setPlacementStatus PLACED
    [$end findITerm A] connect $tap_net
    set tap_net [odb::dbNet_create $block "${name}_end_net"]
    $tap_net setSigType CLOCK
    [$end findITerm Y] connect $tap_net
  }
  $iterm connect $tap_net
  lappend taps [list $iterm $clock $buffer $target $arrival $distance $sink]
}
detailed_placement
estimate_parasitics -placement

# Two more choices with the delay that each buffer was seen to give
for {set round 0} {$round < 2} {incr round} {
  set chosen {}
  foreach tap $taps {
    lassign $tap iterm clock buffer target arrival distance sink
    set delay [expr {[get_property [sta_pin $sink] arrival_max_rise] - $arrival - 0.4 * $distance}]
    lassign [iterm_location $iterm] x y
    set input [$buffer findITerm A]
    if {abs($arrival + $delay + 0.4 * $distance - $target) > 8.0} {
      lassign [choose_tap [dict get $candidates $clock] $x $y $target $delay] net arrival location distance
    } else {
      set net [$input getNet]
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      $buffer setLocation {*}$location
    }
    lappend chosen [list $iterm $clock $buffer $target $arrival $distance $sink]
  }
  set taps $chosen
  detailed_placement
  estimate_parasitics -placement
}

# The tree's levels lie some 25 ps apart, so the size of the buffer at the
# pin sets the lead finely. Where a far macro cannot be early (the
# coefficient write ports on hclk), the near ones keep within the skew
# budget of the latest sink.
set sizes {}
foreach threshold {SL L} {
  foreach drive {4 6f 8 12f 16f 24} {
    lappend sizes [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$threshold]
  }
}
foreach clock [dict keys $means] {
  dict set means $clock [mean_register_latency $clock]
}

proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}

# Every size at once, against means taken again with the taps in place
set trials {}
foreach master $sizes {
  foreach tap $taps {
    [pin_driver [lindex $tap 0]] swapMaster $master
  }
  estimate_parasitics -placement
  foreach tap $taps {
    set iterm [lindex $tap 0]
    dict set trials $iterm $master [get_property [sta_pin [lindex $tap 6]] arrival_max_rise]
  }
}

proc closest_size {trials goal} {
  set best ""
  dict for {master arrival} $trials {
    if {$best eq "" || abs($arrival - $goal) < abs($best_arrival - $goal)} {
      set best $master
      set best_arrival $arrival
    }
  }
  return [list $best $best_arrival]
}

set latest {}
foreach clock [dict keys $means] {
  dict set latest $clock [tcl::mathfunc::max {*}[register_latencies $clock]]
}
foreach tap $taps {
  lassign $tap iterm clock
  lassign [closest_size [dict get $trials $iterm] [expr {[dict get $means $clock] - $lead}]] master arrival
  dict set latest $clock [expr {max([dict get $latest $clock], $arrival)}]
}
foreach tap $taps {
  lassign $tap iterm clock
  set goal [expr {max([dict get $means $clock] - $lead, [dict get $latest $clock] - $::env(CLOCK_SKEW_BUDGET))}]
  [pin_driver $iterm] swapMaster [lindex [closest_size [dict get $trials $iterm] $goal] 0]
}
detailed_placement
estimate_parasitics -placement

# A tap whose nearest tree net is early stays early at every size. Run 20
# clocked a profile bank 37 ps before its target that way, 94 ps of skew in
# all. Such a tap gets a delay buffer at its pin, up to three in series.
set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DELAY_CELL)]
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach tap $taps {
    lassign $tap iterm clock buffer target arrival distance sink
    set goal [expr {max([dict get $means $clock] - $lead, [dict get $latest $clock] - $::env(CLOCK_SKEW_BUDGET))}]
    if {[get_property [sta_pin $sink] arrival_max_rise] > $goal - $::env(MACRO_CLOCK_EARLY)} {
      continue
    }
    set net [$iterm getNet]
    set name "clock_delay_[llength [$block getInsts]]"
    set delay [odb::dbInst_create $block $delay_master $name]
    $delay setLocation {*}[iterm_location $iterm]
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block "${name}_net"]
    $delay_net setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $iterm connect $delay_net
    incr added
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Clock taps delayed in round $round: $added"
}

foreach tap $taps {
  lassign $tap iterm clock buffer target arrival distance sink
  set target [expr {[dict get $means $clock] - $lead}]
  puts [format "Clock tap %-40s %-10s target %6.1f ps, arrival %6.1f ps" \
    "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $clock $target \
    [get_property [sta_pin $sink] arrival_max_rise]]
}
set_dont_touch [get_cells clock_tap_*]
set_dont_touch [get_cells -quiet clock_delay_*]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_clock_trees $::env(REPORTS_DIR)/4_clocks_before_repair.txt

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_trees $::env(REPORTS_DIR)/4_clocks.txt
report_tns
report_wns
