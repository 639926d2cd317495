# ----------------------------------------------------------------------------
# spares.tcl  -  spare-cell clusters after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# The plan's distance bound is a goal for the layout and steers nothing here.
set kinds {}
set units {}
set plan [open [file join [file dirname [file normalize [info script]]] spares.txt]]
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    spare   { lappend kinds [lrange $line 1 3] }
    tie     { set tie_master [$db findMaster [lindex $line 1]] }
    grid    { lassign [lrange $line 1 2] columns rows }
    unit    { lappend units [lrange $line 1 2] }
    bound   { }
    default { utl::error FLW 940 "spares.txt: unknown line '$line'" }
  }
}
close $plan

# Cells of a cluster in row order, the tie cell in the middle
set cells {}
foreach kind $kinds {
  lassign $kind name master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "spares.txt: no master $master_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list ${name}_$i $master]
  }
}
set cells [linsert $cells [expr {[llength $cells] / 2}] [list tie $tie_master]]
set cluster_width 0
foreach cell $cells {
  incr cluster_width [[lindex $cell 1] getWidth]
}

# ----------------------------------------------------------------------------
# Free row segments
# ----------------------------------------------------------------------------

# Rows already stop at the macro halos. Fixed cells (macros, taps) and
# placement blockages are cut out of them, by row of the site grid.
set core         [$block getCoreArea]
set first_row    [lindex [$block getRows] 0]
set ::row_height [[$first_row getSite] getHeight]
set row_base     [lindex [$first_row getOrigin] 1]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                              [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set cuts [dict create]
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set low  [expr {max(0, ($y0 - $row_base) / $::row_height)}]
  set high [expr {($y1 - $row_base - 1) / $::row_height}]
  for {set index $low} {$index <= $high} {incr index} {
    dict lappend cuts $index [list $x0 $x1]
  }
}

# Each entry: y, orientation, site origin and width, free span
set ::free_spans {}
foreach row [$block getRows] {
  lassign [$row getOrigin] origin y
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  set index [expr {($y - $row_base) / $::row_height}]
  if {[dict exists $cuts $index]} {
    foreach cut [dict get $cuts $index] {
      lassign $cut cut0 cut1
      set left {}
      foreach span $spans {
        lassign $span x0 x1
        if {$cut1 <= $x0 || $cut0 >= $x1} {
          lappend left $span
          continue
        }
        if {$cut0 > $x0} { lappend left [list $x0 $cut0] }
        if {$cut1 < $x1} { lappend left [list $cut1 $x1] }
      }
      set spans $left
    }
  }
  foreach span $spans {
    lappend ::free_spans [list $y [$row getOrient] $origin [[$row getSite] getWidth] {*}$span]
  }
}

# The site nearest to a point where a whole cluster fits, and the span
# split around it
proc free_place {x y width} {
  set best ""
  set best_cost inf
  set index -1
  foreach span $::free_spans {
    incr index
    lassign $span row_y orient origin site x0 x1
    set first [expr {$origin + int(ceil(double($x0 - $origin) / $site)) * $site}]
    set last  [expr {$origin + int(floor(double($x1 - $width - $origin) / $site)) * $site}]
    if {$last < $first} {
      continue
    }
    set start [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
    set start [expr {min(max($start, $first), $last)}]
    set cost  [expr {abs($start + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
    if {$cost < $best_cost} {
      set best [list $index $start $row_y $orient $cost]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "no free row segment holds a spare cluster"
  }
  lassign $best index start
  lassign [lindex $::free_spans $index] row_y orient origin site x0 x1
  set ::free_spans [lreplace $::free_spans $index $index \
    [list $row_y $orient $origin $site $x0 $start] \
    [list $row_y $orient $origin $site [expr {$start + $width}] $x1]]
  return [lrange $best 1 end]
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# Centres of the grid, then for each unit the median of each of equal
# groups of its registers along the unit's longer side
set points {}
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list grid \
      [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}] \
      [expr {[$core yMin] + ($row + 0.5) * $core_height / $rows}]]
  }
}

foreach unit $units {
  lassign $unit unit_name count
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $unit_name.* [$inst getName]] && [$master isSequential]
        && ![string match ICG* [$master getName]]} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $registers] < $count} {
    utl::error FLW 943 "unit $unit_name has [llength $registers] registers for $count spare clusters"
  }
  # The longer side by the interquartile spread, since a few registers
  # (synchronizers, port registers) lie far from the rest of their unit.
  set xs [lsort -integer [lmap register $registers {lindex $register 0}]]
  set ys [lsort -integer [lmap register $registers {lindex $register 1}]]
  set low  [expr {[llength $registers] / 4}]
  set high [expr {3 * [llength $registers] / 4}]
  set along [expr {[lindex $xs $high] - [lindex $xs $low] >= [lindex $ys $high] - [lindex $ys $low] ? 0 : 1}]
  set registers [lsort -integer -index $along $registers]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $registers [expr {$part * [llength $registers] / $count}] \
                                 [expr {($part + 1) * [llength $registers] / $count - 1}]]
    set middle [expr {[llength $group] / 2}]
    lappend points [list $unit_name \
      [lindex [lsort -integer [lmap register $group {lindex $register 0}]] $middle] \
      [lindex [lsort -integer [lmap register $group {lindex $register 1}]] $middle]]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_spares.txt w]
puts $report [format "%-8s %-12s %9s %9s %9s %9s %7s" cluster point x y placed_x placed_y moved]
set spares  0
set ties    0
set moved   0
set longest 0
# Snapping alone moves a point by up to half a row and half a site.
set snap    [expr {($::row_height + [[$first_row getSite] getWidth]) / 2}]
foreach point $points number [lsearch -all $points *] {
  lassign $point owner x y
  lassign [free_place $x $y $cluster_width] start row_y orient cost
  set tag [format spare_c%02d $number]
  set tie_net [odb::dbNet_create $block ${tag}_tie_lo]
  foreach cell $cells {
    lassign $cell name master
    set inst [odb::dbInst_create $block $master ${tag}_$name]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    set start [expr {$start + [$master getWidth]}]
    foreach iterm [$inst getITerms] {
      if {$name eq "tie" && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # A spare flop stays free of dont_touch, which stops the tree builder.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    if {$name eq "tie"} {
      incr ties
    } else {
      incr spares
    }
  }
  $tie_net setDoNotTouch 1

  set shift [ord::dbu_to_microns [expr {round($cost)}]]
  if {$owner eq "grid" && $cost > $snap} {
    incr moved
    set longest [expr {max($longest, $shift)}]
  }
  puts $report [format "%-8s %-12s %9.2f %9.2f %9.2f %9.2f %7.2f" c[format %02d $number] $owner \
    [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] \
    [ord::dbu_to_microns [expr {$start - $cluster_width / 2}]] \
    [ord::dbu_to_microns [expr {$row_y + $::row_height / 2}]] $shift]
}
close $report

global_connect
puts [format "Spares: %d clusters, %d spares, %d ties, %d grid points moved off blocked sites by up to %.2f um" \
  [llength $points] $spares $ties $moved $longest]
