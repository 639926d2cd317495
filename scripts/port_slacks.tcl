# ----------------------------------------------------------------------------
# port_slacks.tcl  -  worst setup and hold slack at every port of the block
# ----------------------------------------------------------------------------
#
# Times the final database with its parasitics under one set of constraints
# and writes, for every port but the clock sources, the worst setup and hold
# slack of the paths from an input or to an output, in ps, or "none" where
# no path is timed. Run once with the project's constraints of a mode and
# once with the constraints handed off for it, the two files must agree.
#
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE, LIBS, SLACKS_FILE

proc stop {message} {
  puts "port slacks: cannot run: $message"
  exit 2
}

foreach name {ODB_FILE SPEF_FILE SDC_FILE LIBS SLACKS_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach name {ODB_FILE SPEF_FILE SDC_FILE} {
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name)"
  }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} {
    stop "cannot read $lib"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The project's constraints read as the views are written: tree built, no
# input drivers. The handed-off constraints ignore both variables.
set ::clock_tree_built 1
set ::skip_input_drivers 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
if {[llength $sources] == 0} {
  stop "the constraints define no clock"
}

proc worst_slack {side port check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set slacks [open $::env(SLACKS_FILE) w]
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $sources $name] >= 0} {
    continue
  }
  foreach check {setup hold} {
    puts $slacks "input $name $check [worst_slack -from $port $check]"
    incr count
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach check {setup hold} {
    puts $slacks "output $name $check [worst_slack -to $port $check]"
    incr count
  }
}
close $slacks
puts "port slacks: $count checks written to $::env(SLACKS_FILE)"
