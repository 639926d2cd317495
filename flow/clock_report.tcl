# ----------------------------------------------------------------------------
# clock_report.tcl  -  clock skew, insertion delay and slack by corner
# ----------------------------------------------------------------------------

# A tree is traced from its port through buffers, inverters and clock gates.
# Every other pin that it reaches is a sink, macro clock pins included.
proc clock_sinks {port_name} {
  set nets [get_nets $port_name]
  set sinks {}
  set cells 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
        lappend sinks $pin
        continue
      }
      incr cells
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set driven [get_nets -quiet -of_objects $output]
        if {$driven ne ""} {
          lappend nets $driven
        }
      }
    }
  }
  return [list $sinks $cells]
}

# Late latency of the rising clock edge at a pin in one corner, in ps
proc clock_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double -strict $late]} {
    return $late
  }
  return ""
}

proc report_clock_trees {file_name} {
  set report [open $file_name w]
  set corners [lmap scene [get_scenes] {get_name $scene}]
  puts $report [format "%-10s %-6s %6s %6s %6s %9s %9s %8s %9s %10s" \
    clock corner sinks macro cells earliest latest skew "reg. skew" "macro lead"]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    lassign [clock_sinks $clock] sinks cells
    set macros [lmap pin $sinks {
      expr {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }]
    foreach corner $corners {
      set latencies {}
      set register_sum 0.0
      set register_count 0
      set macro_sum 0.0
      set macro_count 0
      set register_latencies {}
      foreach pin $sinks {
        set latency [clock_latency $pin $clock $corner]
        if {$latency eq ""} {
          continue
        }
        lappend latencies $latency
        if {$pin in $macros} {
          set macro_sum [expr {$macro_sum + $latency}]
          incr macro_count
        } else {
          set register_sum [expr {$register_sum + $latency}]
          lappend register_latencies $latency
          incr register_count
        }
      }
      set lead "-"
      if {$macro_count && $register_count} {
        set lead [format %.1f [expr {$register_sum / $register_count - $macro_sum / $macro_count}]]
      }
      set latencies [lsort -real $latencies]
      set register_skew [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]
      puts $report [format "%-10s %-6s %6d %6d %6d %9.1f %9.1f %8.1f %9.1f %10s" \
        $clock $corner [llength $latencies] [llength $macros] $cells \
        [lindex $latencies 0] [lindex $latencies end] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}] $register_skew $lead]
    }
  }

  puts $report ""
  foreach corner $corners {
    puts $report [format "%-6s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $report
}
