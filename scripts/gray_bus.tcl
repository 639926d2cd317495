# ----------------------------------------------------------------------------
# gray_bus.tcl  -  delay and bit skew of the Gray pointer crossings
# ----------------------------------------------------------------------------

set max_delay 720.0
set max_skew  200.0
set width     7

proc stop {message} {
  puts "gray bus check: cannot run: $message"
  exit 2
}

foreach name {DEF_FILE SDC_FILE LEFS LIBS PLATFORM_DIR MODE CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set spef   [expr {[info exists ::env(SPEF_FILE)] ? [string trim $::env(SPEF_FILE)] : ""}]

foreach file [concat $::env(DEF_FILE) $::env(SDC_FILE) $::env(LEFS) $::env(LIBS) $spef] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

set report ""
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set report [open $::env(REPORT_FILE) w]
}

proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

# Every bit with its source and sink register goes to a second file beside
# the report, for the hand-off report.
set bits ""
if {$report ne ""} {
  set bits [open [file rootname $::env(REPORT_FILE)].bits w]
  puts $bits [join [list limits $max_delay $max_skew] \t]
}

# ============================================================================
# Layout, libraries and constraints
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Property queries find no timing graph until a report has built one, and
# the timer crashes (seen with extracted parasitics).
report_worst_slack -max

# ============================================================================
# Buses
# ============================================================================

# Source register and first synchronizer stage of each bus, by lane
set buses {}
foreach lane {0 1 2 3} {
  set writer u_lane$lane.u_writer
  set reader u_lane$lane.u_reader
  lappend buses "lane$lane write pointer" $writer.write_pointer_gray* $reader.u_write_pointer_sync.sync_stage1*
  lappend buses "lane$lane read pointer"  $reader.read_pointer_gray*  $writer.u_read_pointer_sync.sync_stage1*
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]} $name -> bit]} {
    return $bit
  }
  return ""
}

proc clock_pin {cell} {
  return [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
}

# Registers of a bus by bit; empty unless every bit is there once
proc bus_bits {pattern} {
  set bits {}
  foreach cell [get_cells -quiet $pattern] {
    if {[llength [clock_pin $cell]] != 1} {
      continue
    }
    set bit [bit_of [get_full_name $cell]]
    if {$bit eq "" || [dict exists $bits $bit]} {
      return {}
    }
    dict set bits $bit $cell
  }
  for {set bit 0} {$bit < $::width} {incr bit} {
    if {![dict exists $bits $bit]} {
      return {}
    }
  }
  if {[dict size $bits] != $::width} {
    return {}
  }
  return $bits
}

# Clock arrival at each source register, late analysis. These are all taken
# before any path is looked up, because a later arrival query can update the
# timing and free the paths already found.
proc clock_arrivals {cells} {
  set arrivals {}
  foreach cell $cells {
    set arrival [get_property [clock_pin $cell] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $cell] $arrival
    }
  }
  return $arrivals
}

# The delay that set_max_delay -ignore_clock_latency counts: from the clock
# pin of the launching register to the D pin, late analysis
proc bit_delay {sources stage clock_arrivals} {
  set data_pin [get_pins -of_objects $stage -filter "lib_pin_name == D"]
  set ends [find_timing_paths -from $sources -to $data_pin -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    return {}
  }
  set end [lindex $ends 0]
  set data_arrival [get_property [lindex [get_property $end points] end] arrival]
  set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  if {![dict exists $clock_arrivals $launch]} {
    return {}
  }
  return [list [expr {$data_arrival - [dict get $clock_arrivals $launch]}] $launch \
               [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
}

# ============================================================================
# Report
# ============================================================================

proc shown {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

say "Gray pointer buses in mode $mode at corner $corner"
say "layout [file tail $::env(DEF_FILE)], parasitics $parasitics"
if {$spef eq ""} {
  say "note: no SPEF for this corner, so every delay below is an estimate"
}
say [format "limits: delay %.0f ps from the source clock pin to the first stage's D pin, bit-to-bit skew %.0f ps" \
  $max_delay $max_skew]
say ""

set heading [format "%-20s %-10s %-10s" bus from to]
for {set bit 0} {$bit < $width} {incr bit} {
  append heading [format " %7s" "bit $bit"]
}
append heading [format " %7s %7s  %s" worst skew result]
say $heading

set source_cells {}
foreach {bus source_pattern stage_pattern} $buses {
  lappend source_cells {*}[dict values [bus_bits $source_pattern]]
}
set launch_arrivals [clock_arrivals $source_cells]

set failed 0
set details {}
foreach {bus source_pattern stage_pattern} $buses {
  set reasons {}
  set sources [bus_bits $source_pattern]
  set stages  [bus_bits $stage_pattern]
  if {![dict size $sources]} {
    lappend reasons "no $width-bit source register matches $source_pattern"
  }
  if {![dict size $stages]} {
    lappend reasons "no $width-bit first stage matches $stage_pattern"
  }

  set delays {}
  set from "-"
  set to "-"
  if {![llength $reasons]} {
    set source_cells [dict values $sources]
    for {set bit 0} {$bit < $width} {incr bit} {
      set sink [get_full_name [dict get $stages $bit]]
      set measured [bit_delay $source_cells [dict get $stages $bit] $launch_arrivals]
      if {![llength $measured]} {
        lappend reasons "bit $bit: no timed path from a clocked source register"
        lappend delays ""
        if {$bits ne ""} {
          puts $bits [join [list bit $bus $bit - - $sink - -] \t]
        }
        continue
      }
      lassign $measured delay launch from to
      lappend delays $delay
      if {$bits ne ""} {
        puts $bits [join [list bit $bus $bit [format %.1f $delay] $launch $sink $from $to] \t]
      }
      if {[bit_of $launch] != $bit} {
        lappend reasons "bit $bit is fed from $launch"
      }
      if {$delay > $max_delay} {
        lappend reasons [format "bit %d: %.1f ps over %.0f, from %s" $bit $delay $max_delay $launch]
      }
    }
  }

  set known [lsearch -all -inline -not -exact $delays ""]
  set worst ""
  set skew ""
  if {[llength $known]} {
    set worst [tcl::mathfunc::max {*}$known]
    set skew  [expr {$worst - [tcl::mathfunc::min {*}$known]}]
    if {$skew > $max_skew} {
      lappend reasons [format "skew %.1f ps over %.0f" $skew $max_skew]
    }
  }

  set row [format "%-20s %-10s %-10s" $bus $from $to]
  for {set bit 0} {$bit < $width} {incr bit} {
    append row [format " %7s" [shown [lindex $delays $bit]]]
  }
  set result [expr {[llength $reasons] ? "FAIL" : "pass"}]
  append row [format " %7s %7s  %s" [shown $worst] [shown $skew] $result]
  say $row
  if {$bits ne ""} {
    puts $bits [join [list bus $bus $result] \t]
  }
  foreach reason $reasons {
    lappend details "$bus: $reason"
    incr failed
  }
}

say ""
foreach line $details {
  say $line
}
if {[llength $details]} {
  say ""
}
if {$failed} {
  say "gray bus check $mode $corner: FAIL"
} else {
  say "gray bus check $mode $corner: pass"
}
if {$report ne ""} {
  close $report
  close $bits
}
exit [expr {$failed ? 1 : 0}]
