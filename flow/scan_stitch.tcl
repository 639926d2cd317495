# ----------------------------------------------------------------------------
# scan_stitch.tcl  -  22 scan chains by location, one clock domain each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Chains of each clock, in scan port order
set chains_of [dict create \
  core_clk  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} \
  hclk      {16 17} \
  lane_clk0 {18} \
  lane_clk1 {19} \
  lane_clk2 {20} \
  lane_clk3 {21}]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates (CLK of an ICG), so gated flops join their master clock's domain
proc clock_port {net} {
  global clock_of_net
  set path {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
      set port $clock_of_net($name)
      break
    }
    lappend path $name
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      set port [$source getName]
      break
    }
    if {$kind ne "cell"} {
      break
    }
    set inst [$source getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $path {
    set clock_of_net($name) $port
  }
  return $port
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set flops_of [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $port]} {
    lappend unclocked [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend flops_of $port [list $inst $x $y]
}
if {[llength $unclocked] > 0} {
  utl::error FLW 930 "[llength $unclocked] scan flops reach no chain clock, such as [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# A domain is cut into equal vertical strips, one a chain, west to east. Each
# chain runs north through the west half of its strip and back south through
# the east half, row band by row band, so both of its ports can sit on the
# south edge.
set ::band 2.16

proc serpentine {flops ascending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $::band)}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $flop]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set keyed [lsort -real -index 1 $order $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc chain_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
                 [serpentine [lrange $flops $half end] 0]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Synthesis names a register with a synchronous reset $_SDFF_ or $_SDFFE_
# (reset over enable); the names stay with the scan flops.
set ::scan_out_buffer BUFx2_ASAP7_75t_R

# A flop behind a clock gate does not count: its synchronous clear may be a
# data condition, such as a MAC's zeroed history half, and its gate need not
# open in reset. Release run 23 ended chain 0 on such a flop, and scan_out[0]
# stayed unknown after reset.
proc reset_flop {flop} {
  set name [$flop getName]
  if {![regexp {\$_SDFFE?_} $name] || [string match *sync_stage1* $name]} {
    return 0
  }
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_q"]
    $pin connect $net
  }
  return $net
}

# The RTL ties every scan output low. The tie cell is found behind the
# port (and a port buffer, if any), the pin that it feeds moves to the last
# flop of the chain, and a tie left without loads goes.
proc drive_scan_output {name net} {
  set sink [[ord::get_db_block] findBTerm $name]
  set sink_is_port 1
  set tie_net [$sink getNet]
  while {1} {
    lassign [net_source $tie_net] kind source
    if {$kind ne "cell"} {
      utl::error FLW 931 "$name is not driven by a tie cell"
    }
    set inst [$source getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      utl::error FLW 932 "$name is driven by [$inst getName], not by a tie cell"
    }
    set sink [lindex $inputs 0]
    set sink_is_port 0
    set tie_net [$sink getNet]
  }
  $sink disconnect
  # A port that the tie drove straight gets a buffer at its pin, so that no
  # flop drives the pin's wire and load.
  if {$sink_is_port} {
    set tag [string map {[ _ ] {}} [$sink getName]]
    set buffer [odb::dbInst_create [ord::get_db_block] \
      [[ord::get_db] findMaster $::scan_out_buffer] "${tag}_buffer"]
    set port_net [odb::dbNet_create [ord::get_db_block] "${tag}_buffered"]
    set box [$sink getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $sink connect $port_net
  } else {
    $sink connect $net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
}

# A chain ends on a flop with a synchronous reset, so that scan_out is
# known once the resets have been applied, and never on a synchronizer's
# first stage. The reset flop nearest to the chain's end moves there, and
# a strip without one takes the nearest spare reset flop of another chain
# of its clock.
proc flop_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

proc move_to_end {order index} {
  return [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order $index+1 end] [list [lindex $order $index]]]
}

set stitched 0
dict for {port chains} $chains_of {
  if {![dict exists $flops_of $port]} {
    utl::error FLW 933 "no scan flop is clocked by $port"
  }
  set flops [lsort -real -index 1 [dict get $flops_of $port]]
  set count [llength $chains]
  set total [llength $flops]

  # Order by location
  set orders [dict create]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    dict set orders $chain [lmap flop [chain_order [lrange $flops $first $last]] {lindex $flop 0}]
  }

  # Chain tails
  foreach chain $chains {
    set order [dict get $orders $chain]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![reset_flop [lindex $order $end]]} {
      incr end -1
    }
    if {$end >= 0} {
      dict set orders $chain [move_to_end $order $end]
      continue
    }
    set tail [lindex $order end]
    set best ""
    foreach other $chains {
      if {$other == $chain} {
        continue
      }
      set other_order [dict get $orders $other]
      foreach flop [lrange $other_order 0 end-1] {
        if {[reset_flop $flop] && ($best eq "" || [flop_distance $flop $tail] < $best_distance)} {
          set best $flop
          set best_chain $other
          set best_distance [flop_distance $flop $tail]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 934 "no flop with a synchronous reset is left for scan chain $chain on $port"
    }
    set other_order [dict get $orders $best_chain]
    dict set orders $best_chain [lsearch -all -inline -not -exact $other_order $best]
    dict set orders $chain [concat $order [list $best]]
    puts [format "Scan chain %d takes %s from chain %d, %.1f um from its end" $chain [$best getName] \
      $best_chain [ord::dbu_to_microns $best_distance]]
  }

  # Stitching
  foreach chain $chains {
    set order [dict get $orders $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    drive_scan_output "scan_out\[$chain\]" $previous
    puts "Scan chain $chain: [llength $order] flops on $port"
    incr stitched [llength $order]
  }
}
puts "Scan stitch: $stitched flops in [llength [concat {*}[dict values $chains_of]]] chains"

# The scan output buffers join the supplies.
global_connect
