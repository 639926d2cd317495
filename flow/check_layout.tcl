# ----------------------------------------------------------------------------
# check_layout.tcl  -  constraints, macros and supplies of a placed layout
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object that the constraints name must exist. The SDC is read here on
# its own, so every warning of this read is one of its commands failing.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_messages]
if {$sdc_warnings > 0} {
  fault "$sdc_warnings warnings while reading $::env(SDC_FILE): objects it names are missing"
} else {
  puts "check: every constraint of $::env(SDC_FILE) reads cleanly"
}
source $::env(PLATFORM_DIR)/setRC.tcl

set report [file rootname $::env(ODB_FILE)]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set found [string trim [read $channel]]
close $channel

# Spare flops have their clock pin tied low on purpose. Those pins leave the
# list, and so does a heading that listed nothing else.
set block [ord::get_db_block]
set spare_clocks 0
set sections [list [list "" {} 0]]
foreach line [split $found \n] {
  if {[regexp {^\S} $line]} {
    lappend sections [list $line {} 0]
    continue
  }
  if {[regexp {^\s+(spare_c\d+_flop_\d+)/CLK$} $line -> flop]} {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    if {$net ne "NULL" && [string match spare_c*_tie_lo [$net getName]]} {
      lset sections end 2 [expr {[lindex $sections end 2] + 1}]
      incr spare_clocks
      continue
    }
  }
  lset sections end 1 [concat [lindex $sections end 1] [list $line]]
}
set kept {}
foreach section $sections {
  lassign $section heading items spares
  if {$spares > 0 && [llength $items] == 0} {
    continue
  }
  if {$heading ne ""} {
    lappend kept $heading
  }
  lappend kept {*}$items
}
set found [join $kept \n]
set channel [open $report w]
puts $channel $found
close $channel
puts "check: $spare_clocks spare flop clock pins are tied low and left out"

if {$found ne ""} {
  fault "constraints leave endpoints or clocks open, see $report"
  puts $found
} else {
  puts "check: every endpoint is constrained"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fault "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name stands [$inst getOrient], not R0 or MY"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fault "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check: [expr {[llength $boxes] / 2}] macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 0} {
  fault "$open_pins supply pins are not connected"
}

# The grid is checked as drawn: cells are not on their rows before
# detailed placement. M8 and M9 carry no resistance in the platform's
# settings.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || $result == 0} {
    fault "$net grid is not connected: $result"
  }
}

if {$faults > 0} {
  puts "check: $faults faults"
  exit 1
}
puts "check: constraints, macros and supplies pass"
