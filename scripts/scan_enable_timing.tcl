# ----------------------------------------------------------------------------
# scan_enable_timing.tcl  -  timing of scan_en at the clock gates' test enables
# ----------------------------------------------------------------------------
#
# Both modes hold scan_en constant, so neither times its change. This run
# takes the functional constraints, lifts their case analysis on scan_en,
# and times scan_en's own input delays (452 ps late, 0 early, from the core
# clock's mean arrival) to the test enable of every clock gate. A gate whose
# test enable no path from scan_en reaches stops the run, as does a layout
# without gates. scripts/scan_enable_check.py judges the report against the
# shift period.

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

# ============================================================================
# Design and constraints
# ============================================================================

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

# ============================================================================
# Paths
# ============================================================================

proc worst_path {pin delay} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay \
               -group_path_count 1]
  return [lindex $paths 0]
}

proc ps {value} {
  return [expr {$value * 1e12}]
}

# The capture edge is the clock edge that the required time counts from, so
# arrival less required plus edge is what the gate needs after the launch.
set report [open $::env(REPORT_FILE) w]
puts $report "# scan_en to $::env(TEST_ENABLE_PIN)"
puts $report "# gate  setup_ps  hold_ps  arrival_ps  required_ps  edge_ps"
set worst(setup) ""
set worst(hold) ""
set worst(arrival) ""
foreach gate [lsort $gates] {
  set pin [get_pins "$gate/$::env(TEST_ENABLE_PIN)"]
  set late [worst_path $pin max]
  set early [worst_path $pin min]
  if {$late eq "" || $early eq ""} {
    close $report
    stop "no timed path from scan_en to $gate/$::env(TEST_ENABLE_PIN)"
  }
  set setup [ps [$late slack]]
  set hold [ps [$early slack]]
  set arrival [ps [$late data_arrival_time]]
  set required [ps [$late data_required_time]]
  set edge [ps [$late target_clk_time]]
  puts $report [format "%s %.1f %.1f %.1f %.1f %.1f" $gate $setup $hold $arrival $required $edge]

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
