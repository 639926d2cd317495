# ----------------------------------------------------------------------------
# scan_enable_timing.tcl  -  timing of scan_en at the clock gates' test enables
# ----------------------------------------------------------------------------
#
# Both modes hold scan_en constant, so neither times its change. This read
# takes the functional constraints, lifts their case analysis on scan_en,
# and times scan_en's own input delays (452 ps late, 0 early, from the core
# clock's mean arrival) to the test enable of every clock gate of the final
# database: the change at the functional clock, far harder than the
# tester's protocol of one shift period before and after a capture edge.
# It writes, for each gate, the worst setup and hold slack in ps and the
# latest arrival of scan_en at the pin, and ends with the count and the
# worst of each. A gate whose test enable no path
# from scan_en reaches is a fault of the read, and stops it.
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, LIBS, GATE_CELLS (glob of the
# clock-gate masters), TEST_ENABLE_PIN, REPORT_FILE

proc stop {message} {
  puts "scan enable timing: cannot run: $message"
  exit 2
}

foreach name {ODB_FILE SPEF_FILE SDC_FILE LIBS GATE_CELLS TEST_ENABLE_PIN REPORT_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(ODB_FILE) $::env(SPEF_FILE) $::env(SDC_FILE) $::env(LIBS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set ::skip_input_drivers 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(GATE_CELLS) [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {[llength $gates] == 0} {
  stop "no instance of $::env(GATE_CELLS) in the database"
}

# The worst path's slack, or with "arrival" its data arrival, in ps
proc worst_path {pin delay {what slack}} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay \
               -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  if {$what eq "arrival"} {
    return [expr {[$path data_arrival_time] * 1e12}]
  }
  return [expr {[$path slack] * 1e12}]
}

set report [open $::env(REPORT_FILE) w]
puts $report "# gate  setup_ps  hold_ps  arrival_ps  (scan_en to $::env(TEST_ENABLE_PIN))"
set worst(setup) ""
set worst(hold) ""
set worst(arrival) ""
foreach gate [lsort $gates] {
  set pin [get_pins "$gate/$::env(TEST_ENABLE_PIN)"]
  set setup [worst_path $pin max]
  set hold [worst_path $pin min]
  set arrival [worst_path $pin max arrival]
  if {$setup eq "" || $hold eq ""} {
    close $report
    stop "no timed path from scan_en to $gate/$::env(TEST_ENABLE_PIN)"
  }
  puts $report [format "%s %.1f %.1f %.1f" $gate $setup $hold $arrival]
  foreach check {setup hold} {
    set value [set $check]
    if {$worst($check) eq "" || $value < $worst($check)} {
      set worst($check) $value
    }
  }
  if {$worst(arrival) eq "" || $arrival > $worst(arrival)} {
    set worst(arrival) $arrival
  }
}
set summary [format "scan enable timing: %d gates, worst setup %.1f ps, worst hold %.1f ps, latest arrival %.1f ps" \
               [llength $gates] $worst(setup) $worst(hold) $worst(arrival)]
puts $report "# $summary"
close $report
puts $summary
