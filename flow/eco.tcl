# ----------------------------------------------------------------------------
# eco.tcl  -  functional ECO on the routed release 1.1 layout
# ----------------------------------------------------------------------------

# ============================================================================
# Design and timing
# ============================================================================

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source [file join [file dirname [file normalize [info script]]] parasitics.tcl]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_dir $::env(ECO_REPORT_DIR)
file mkdir $eco_dir

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]
                || [string match FILLER* [$master getName]]}]
}

# Cells and nets of the start, to count what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ============================================================================
# Logic patch
# ============================================================================

# Each line of the patch names a new register, a gate of a changed cone, or
# a pin and the signal that it takes: a new net, a pin of a cell that the
# layout has, or a port. Plain flops become their scan twins, as at the
# floorplan.
set scan_enable [[$block findBTerm scan_en] getNet]
set touched [dict create]
set new_cells {}
set new_flops {}
set flop_clock [dict create]

# Names of the layout escape the brackets of bus bits.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  return $inst
}

proc signal {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $args 0]]
      }
      return $net
    }
    pin {
      lassign $args name pin
      set inst [find_cell $name]
      if {$inst eq "NULL"} {
        utl::error FLW 950 "ECO patch: no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 951 "ECO patch: port [lindex $args 0] has no net"
      }
      return $net
    }
  }
  utl::error FLW 952 "ECO patch: unknown signal kind $kind"
}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register {
      lassign $fields - name master
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive threshold]} {
        utl::error FLW 953 "ECO patch: register $name is a $master, which has no scan twin"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold] [layout_name $name]]
      [$flop findITerm SE] connect $scan_enable
      lappend new_cells $flop
      lappend new_flops $flop
    }
    cell {
      lassign $fields - name master
      set cell [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
      if {$cell eq "NULL"} {
        utl::error FLW 954 "ECO patch: cell $name of $master not created"
      }
      lappend new_cells $cell
    }
    clock {
      lassign $fields - name pin kind
      dict set flop_clock [layout_name $name] [list $pin $kind [lrange $fields 4 end]]
    }
    connect {
      lassign $fields - name pin kind
      set iterm [[find_cell $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
      }
      set net [signal $kind {*}[lrange $fields 4 end]]
      $iterm connect $net
      touch $net
    }
    default {
      utl::error FLW 955 "ECO patch: unknown line $line"
    }
  }
}
close $patch
puts "ECO: [llength $new_cells] cells added by the patch, [llength $new_flops] of them registers"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates and buffers whose outputs no longer reach a pin go, repeatedly, and
# so do their nets. Registers, macros, clock gates and ties of other logic
# stay as they are.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc remove_dead {} {
  set count 0
  while {1} {
    set doomed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dead $inst]} {
        lappend doomed $inst
      }
    }
    if {[llength $doomed] == 0} {
      return $count
    }
    foreach inst $doomed {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      if {[dict exists $::start_cells [$inst getName]]} {
        lappend ::removed [$inst getName]
      }
      set ::new_cells [lsearch -all -inline -not -exact $::new_cells $inst]
      odb::dbInst_destroy $inst
      incr count
      foreach net $nets {
        dict unset ::touched [$net getName]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        } else {
          touch $net
        }
      }
    }
  }
}

set removed {}
remove_dead
puts "ECO: [llength $removed] cells of the old cones removed"

# ============================================================================
# Placement
# ============================================================================

# A new cell goes to the mean of the cells that drive and take its signals,
# new ones included once they have a place, over rounds until the places
# settle. It is then legalized with every other cell held where it stands.
set placed_new [dict create]
proc anchors {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || $net eq $::scan_enable} {
      continue
    }
    set wanted [expr {[$iterm isInputSignal] ? "output" : "input"}]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ($wanted eq "output" && ![$other isOutputSignal])
          || ($wanted eq "input" && ![$other isInputSignal])} {
        continue
      }
      if {![dict exists $::start_cells [$peer getName]] && ![dict exists $::placed_new [$peer getName]]} {
        continue
      }
      lappend places [center $peer]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

# A new register goes among the registers of its own unit, as its name
# gives it, so that a pipeline stage stays in the band that its unit
# occupies. Gates settle between the places of their pins.
proc unit_of {name} {
  set cut [string last . [lindex [split $name \[] 0]]
  return [expr {$cut < 0 ? "" : [string range $name 0 $cut-1]}]
}

set unit_places [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [dict exists $start_cells [$inst getName]]} {
    dict lappend unit_places [unit_of [$inst getName]] [center $inst]
  }
}
set moving {}
foreach inst $new_cells {
  set unit [unit_of [$inst getName]]
  if {[lsearch -exact $new_flops $inst] < 0 || $unit eq "" || ![dict exists $unit_places $unit]} {
    lappend moving $inst
    continue
  }
  set places [dict get $unit_places $unit]
  set x [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed_new [$inst getName] 1
}

for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $moving {
    set places [anchors $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}
if {[dict size $placed_new] != [llength $new_cells]} {
  utl::error FLW 956 "ECO: [expr {[llength $new_cells] - [dict size $placed_new]}] new cells have no connected place"
}

proc hold_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}


# ============================================================================
# Clock and scan enable
# ============================================================================

# Each new flop hangs on the nearest leaf of its own clock's tree: a net that
# a tree buffer drives and that clocks flops of the same source.
proc clock_source {net {through_gates 0}} {
  set hops 0
  while {$net ne "NULL" && $hops < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {!$through_gates} {
        return [list pin [$inst getName] [[$driver getMTerm] getName]]
      }
      set net [[$inst findITerm CLK] getNet]
      incr hops
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
    incr hops
  }
  return {}
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  dict lappend leaves [clock_source $net] [list $net [center $driver] $flops]
}

set clock_file [open $eco_dir/clock_leaves.txt w]
foreach flop $new_flops {
  lassign [dict get $flop_clock [$flop getName]] pin kind source
  set key [list $kind {*}$source]
  if {![dict exists $leaves $key]} {
    utl::error FLW 957 "ECO: no tree leaf of $key for [$flop getName]"
  }
  set best ""
  foreach leaf [dict get $leaves $key] {
    lassign $leaf net place count
    set reach [distance $place [center $flop]]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $net $reach]
    }
  }
  lassign $best net reach
  [$flop findITerm $pin] connect $net
  touch $net
  puts $clock_file "[$flop getName]\t[$net getName]\t[format %.1f [micron $reach]]"
}
close $clock_file

# The new flops of a unit take the scan enable through a buffer of their
# own, fed from the nearest net of the scan-enable tree. The tree's leaves
# are sized for their own flops, some by small inverters.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    dict set enable_nets [$net getName] [list $net [center $driver]]
  }
}

set enable_buffer BUFx4_ASAP7_75t_R
set groups [dict create]
foreach flop $new_flops {
  dict lappend groups [unit_of [$flop getName]] $flop
}
set group_index 0
dict for {unit flops} $groups {
  set x [expr {int([tcl::mathop::+ {*}[lmap flop $flops {lindex [center $flop] 0}]] / [llength $flops])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap flop $flops {lindex [center $flop] 1}]] / [llength $flops])}]
  set best ""
  dict for {name entry} $enable_nets {
    lassign $entry net place
    set reach [distance $place [list $x $y]]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $net $reach]
    }
  }
  set source [expr {$best eq "" ? $scan_enable : [lindex $best 0]}]
  set buffer [odb::dbInst_create $block [$db findMaster $enable_buffer] "eco_scan_enable_$group_index"]
  set branch [odb::dbNet_create $block "eco_scan_enable_net_$group_index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach flop $flops {
    set pin [$flop findITerm SE]
    $pin disconnect
    $pin connect $branch
  }
  touch $source
  touch $branch
  incr group_index
}

# ============================================================================
# Scan chains
# ============================================================================

# The chains are traced from their inputs. Each new flop goes into the core
# chain where it adds the least wire, while that chain stays within the
# longest chain's length, between a flop and the cell that takes its output
# on the way to the next one.
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $iterm]
      }
      continue
    }
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        lappend outputs $other
      }
    }
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
      continue
    }
    set next [chain_step [[lindex $outputs 0] getNet]]
    if {[llength $next] > 0} {
      return [list [lindex $next 0] [lindex $next 1] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm $bterm]
    }
  }
  return {}
}

set chains [dict create]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set step [chain_step $net]
    if {[llength $step] == 0} {
      utl::error FLW 958 "ECO: scan chain $chain breaks after [llength $order] flops"
    }
    lassign $step kind target
    if {$kind eq "port"} {
      break
    }
    lappend order $target
    set net [[$target findITerm QN] getNet]
  }
  dict set chains $chain $order
}
set longest [tcl::mathfunc::max {*}[lmap {chain order} $chains {llength $order}]]

proc chain_clock {order} {
  return [clock_source [[[lindex $order 0] findITerm CLK] getNet] 1]
}

# The flop whose best and second-best chains differ most goes first, so that
# the few chains with room near a group of new flops are not taken by flops
# that have other choices.
proc insertion {flop order} {
  set place [center $flop]
  set best ""
  for {set index 0} {$index < [llength $order]} {incr index} {
    set from [center [lindex $order $index]]
    if {$index + 1 < [llength $order]} {
      set to [center [lindex $order $index+1]]
      set cost [expr {[distance $from $place] + [distance $place $to] - [distance $from $to]}]
    } else {
      set cost [expr {2 * [distance $from $place]}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

set scan_buffer BUFx2_ASAP7_75t_R
set scan_file [open $eco_dir/scan_insertions.txt w]
set pending $new_flops
while {[llength $pending] > 0} {
  set best ""
  foreach flop $pending {
    set root [clock_source [[$flop findITerm CLK] getNet] 1]
    set options {}
    dict for {chain order} $chains {
      if {[llength $order] >= $longest || [chain_clock $order] ne $root} {
        continue
      }
      lassign [insertion $flop $order] cost index
      lappend options [list $cost $chain $index]
    }
    if {[llength $options] == 0} {
      utl::error FLW 959 "ECO: no chain of its clock has room for [$flop getName]"
    }
    set options [lsort -real -index 0 $options]
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1e12}]
    if {$best eq "" || $regret > [lindex $best 0]} {
      set best [list $regret $flop {*}[lindex $options 0]]
    }
  }
  lassign $best regret flop cost chain index
  set order [dict get $chains $chain]
  set before [lindex $order $index]
  lassign [chain_step [[$before findITerm QN] getNet]] kind target first

  # The new flop takes the signal that reached the next scan input, after
  # any hold cells of the chain. Where that is a flop's functional output,
  # a buffer beside the flop carries the chain, so that its logic sees one
  # more pin and no new wire.
  if {$kind eq "port"} {
    set tap [$first getNet]
    set entry $first
  } else {
    set entry [$target findITerm SI]
    set tap [$entry getNet]
  }
  set sinks [expr {[llength [$tap getITerms]] + [llength [$tap getBTerms]] - 1}]
  if {$sinks > 1} {
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "eco_scan_buffer_[llength $new_cells]"]
    set branch [odb::dbNet_create $block "eco_scan_branch_[llength $new_cells]"]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $branch
    lassign [center $before] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $tap
    set tap $branch
  }
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $out
  }
  $entry disconnect
  $entry connect $out
  [$flop findITerm SI] connect $tap
  touch $tap
  touch $out
  dict set chains $chain [linsert $order [expr {$index + 1}] $flop]
  set pending [lsearch -all -inline -not -exact $pending $flop]
  puts $scan_file "[$flop getName]\tchain $chain\tafter [$before getName]\t[format %.1f [micron $cost]] um"
}
close $scan_file

set lengths [lmap {chain order} $chains {llength $order}]
puts "ECO: chain lengths $lengths, longest [tcl::mathfunc::max {*}$lengths] (was $longest)"

# ----------------------------------------------------------------------------
# Nearest copy of each signal
# ----------------------------------------------------------------------------

# A new gate that reads a signal of release 1.1 takes it from the nearest
# net of that signal's buffer tree, not from its root, so that a reset or a
# decode net with many loads does not gain a long branch.
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
          || ![dict exists $::start_cells [$inst getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found [$other getNet]
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

set moved_inputs 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || $net eq $scan_enable || [string match eco_* [$net getName]]} {
      continue
    }
    set best ""
    foreach copy [copies $net] {
      set place [driver_place $copy]
      if {$place eq ""} {
        continue
      }
      set reach [distance $place [center $inst]]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $copy $reach]
      }
    }
    if {$best ne "" && [lindex $best 0] ne $net} {
      $iterm disconnect
      $iterm connect [lindex $best 0]
      touch $net
      touch [lindex $best 0]
      incr moved_inputs
    }
  }
}
puts "ECO: $moved_inputs inputs of new cells take a nearer copy of their signal"

# ============================================================================
# Legal places, supplies and routing
# ============================================================================

remove_fillers
set held [hold_start_cells]
detailed_placement
release_cells $held
check_placement

global_connect

proc route_touched {} {
  global_route -start_incremental
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}

proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_dir/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/eco.spef
  }
}

proc route_details {} {
  detailed_route -output_drc $::eco_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

proc report_eco_timing {title} {
  foreach corner {slow fast} {
    puts [format "ECO %s: %-4s setup wns %7.1f hold wns %7.1f" $title $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

define_process_corner -ext_model_index 0 X
route_touched
route_details
extract_routes
report_eco_timing "routed"

# ============================================================================
# Repair
# ============================================================================

# Only the new cells and the nets that the ECO touched may change: every
# other cell and net is held by dont_touch. Repair reads the extracted
# routes, as sign-off does.
proc hold_unchanged {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![physical_only $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $::touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}

proc release_unchanged {} {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
}

# A round repairs, places the new and resized cells, routes their nets and
# extracts again. Setup is repaired with a margin, since the routes of the
# round move it by some picoseconds.
set setup_margin 15

proc repair_round {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  hold_unchanged
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin $::setup_margin -verbose
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  release_unchanged
  puts "ECO: [remove_dead] cells without loads removed after repair"

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      if {![dict exists $before $name]} {
        lappend ::new_cells $inst
      }
    }
  }
  set held [hold_start_cells]
  detailed_placement
  release_cells $held
  check_placement
  global_connect
  route_touched
  route_details
  extract_routes
}

# Rounds stop once setup keeps 10 ps, the flow's timing being some 5 ps
# below sign-off's, and hold is met.
proc timing_met {} {
  foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < 10 || [worst_slack -min -scene $corner] < 0} {
      return 0
    }
  }
  return 1
}

for {set round 1} {$round <= 3} {incr round} {
  repair_round
  report_eco_timing "repair round $round"
  if {[timing_met]} {
    break
  }
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routes
report_eco_timing "repaired"

# ============================================================================
# Counts
# ============================================================================

set added 0
set moved 0
set resized 0
set added_file [open $eco_dir/added_cells.txt w]
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    puts $added_file "$name\t[[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $start_cells $name] x y master
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
close $added_file

set removed_file [open $eco_dir/removed_cells.txt w]
foreach name [lsort $removed] {
  puts $removed_file "$name\t[lindex [dict get $start_cells $name] 2]"
}
close $removed_file
puts "ECO: cells added $added, removed [llength $removed], moved $moved, resized $resized, nets touched [dict size $touched]"

write_db $::env(ECO_ODB)
