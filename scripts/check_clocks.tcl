# ----------------------------------------------------------------------------
# check_clocks.tcl  -  clock skew, insertion delay and tree slew
# ----------------------------------------------------------------------------

set max_skew      80.0
set max_insertion 350.0

proc stop {message} {
  puts "clock check: cannot run: $message"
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

# Clock edges and clock-path slew limits, read back from the constraints as
# the timer holds them, so that limits set in loops or sourced files count
set slew_limit {}
set edges {}
set held_high {}
set written [file tempfile written_name .sdc]
close $written
write_sdc $written_name
set constraints [open $written_name]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    if {![regexp {\-waveform \{(\S+) (\S+)\}} $line -> rise fall]} {
      set rise 0.0
      set fall [expr {$period / 2.0}]
    }
    dict set edges $clock [list $rise $fall]
  }
  if {[regexp {^set_case_analysis (?:1|one) \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
    lappend held_high {*}$ports
  }
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s(\d+(?:\.\d+)?)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value clocks]} {
    stop "unparsed clock slew limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $slew_limit $clock] || $value < [dict get $slew_limit $clock]} {
      dict set slew_limit $clock $value
    }
  }
}
close $constraints
file delete $written_name

# ============================================================================
# Clock trees
# ============================================================================

# A tree is traced from its port through buffers, inverters and clock gates.
# Every other pin it reaches is a sink: register and latch clock pins, and
# every clock pin of a macro.
proc trace_tree {port} {
  set tree_pins [list $port]
  set sinks {}
  set tree_cells 0
  set gates 0
  set macro_pins 0
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$port_net eq "NULL"} {
    return [list $tree_pins {} 0 0 0]
  }
  set nets [list [get_nets [$port_net getName]]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend sinks $pin
        incr macro_pins
        continue
      }
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        incr tree_cells
      } elseif {[get_property $cell is_clock_gate]} {
        incr gates
      } else {
        lappend sinks $pin
        continue
      }

      # Dummy loads of the tree builder drive no net.
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      set driven [get_nets -quiet -of_objects $output]
      if {$driven ne "" && $driven ne "NULL"} {
        lappend nets $driven
      }
    }
  }
  return [list $tree_pins $sinks $tree_cells $gates $macro_pins]
}

# Latency of the edge that a sink acts on, late analysis, in ps; empty where
# the clock does not arrive
proc sink_latency {pin clock} {
  set edge rise
  if {[regexp {^(SDFL|DFFL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  if {![dict exists $::edges $clock]} {
    stop "no waveform of $clock in the constraints"
  }
  lassign [dict get $::edges $clock] rise_time fall_time
  return [expr {$arrival - ($edge eq "rise" ? $rise_time : $fall_time)}]
}

# Latencies of a tree's sinks, with the sinks that the clock does not reach
proc measure {sinks clock} {
  set latencies {}
  set unclocked {}
  foreach pin $sinks {
    set latency [sink_latency $pin $clock]
    if {$latency eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend latencies [list $latency [get_full_name $pin]]
    }
  }
  return [list $latencies $unclocked]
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

say "Clocks in mode $mode at corner $corner"
say "layout [file tail $::env(DEF_FILE)], parasitics $parasitics"
if {$spef eq ""} {
  say "note: no SPEF for this corner, so every latency below is an estimate"
}
say [format "limits: skew %.0f ps, insertion delay %.0f ps, late latencies" $max_skew $max_insertion]
if {[dict size $slew_limit]} {
  say "clock-path slew limits (ps): $slew_limit"
}
say ""

set trees {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    stop "$clock has [llength $sources] sources, one port is expected"
  }
  dict set trees $clock [trace_tree [lindex $sources 0]]
}

set measured {}
set missing 0
dict for {clock tree} $trees {
  dict set measured $clock [measure [lindex $tree 1] $clock]
  incr missing [llength [lindex [dict get $measured $clock] 1]]
}

# OpenSTA passes no clock edge through a clock gate whose enable is held at 1
# by case analysis, so the registers behind it would go unmeasured. The case
# analysis on such ports is lifted and the latencies are taken again, since
# the gates are open either way and the tree is the same.
if {$missing && [llength $held_high]} {
  foreach port $held_high {
    unset_case_analysis [get_ports $port]
  }
  say "note: case analysis on [join $held_high {, }] lifted, as it stops the clock at held-open gates"
  dict for {clock tree} $trees {
    dict set measured $clock [measure [lindex $tree 1] $clock]
  }
  say ""
}

say [format "%-10s %7s %6s %6s %6s %10s %10s %8s %9s  %s" \
  clock sinks macro buffer gates "earliest" "latest" skew "max slew" result]

set failed 0
set details {}
dict for {clock tree} $trees {
  lassign $tree tree_pins sinks tree_cells gates macro_pins
  lassign [dict get $measured $clock] latencies unclocked

  set reasons {}
  if {![llength $sinks]} {
    lappend reasons "no sink"
  }
  if {[llength $unclocked]} {
    lappend reasons "[llength $unclocked] sinks without arrival, such as [lindex $unclocked 0]"
  }
  if {$tree_cells == 0} {
    lappend reasons "no clock tree (no buffer between port and sinks)"
  }

  set earliest ""
  set latest ""
  set skew ""
  if {[llength $latencies]} {
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin
    lassign [lindex $latencies end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    if {$skew > $max_skew} {
      lappend reasons [format "skew %.1f ps over %.0f" $skew $max_skew]
    }
    if {$latest > $max_insertion} {
      lappend reasons [format "insertion delay %.1f ps over %.0f" $latest $max_insertion]
    }
    lappend details [format "%-10s earliest %8.1f ps  %s" $clock $earliest $earliest_pin]
    lappend details [format "%-10s latest   %8.1f ps  %s" $clock $latest $latest_pin]
  }

  # Tree slew only where the constraints limit it
  set worst_slew ""
  if {[dict exists $slew_limit $clock]} {
    set limit [dict get $slew_limit $clock]
    set over {}
    set worst_slew 0.0
    foreach pin $tree_pins {
      set slew [get_property $pin slew_max]
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $limit} {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    if {[llength $over]} {
      lassign [lindex [lsort -real -decreasing -index 0 $over] 0] slew name
      lappend reasons [format "%d tree pins over the %.0f ps slew limit, worst %.1f ps at %s" \
        [llength $over] $limit $slew $name]
    }
  }

  set result [expr {[llength $reasons] ? "FAIL" : "pass"}]
  say [format "%-10s %7d %6d %6d %6d %10s %10s %8s %9s  %s" \
    $clock [llength $sinks] $macro_pins $tree_cells $gates \
    [shown $earliest] [shown $latest] [shown $skew] [shown $worst_slew] $result]
  foreach reason $reasons {
    lappend details "$clock: $reason"
    incr failed
  }
}

say ""
foreach line $details {
  say $line
}
say ""
if {$failed} {
  say "clock check $mode $corner: FAIL"
} else {
  say "clock check $mode $corner: pass"
}
if {$report ne ""} {
  close $report
}
exit [expr {$failed ? 1 : 0}]
