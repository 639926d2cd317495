# ----------------------------------------------------------------------------
# report_timing.tcl  -  setup timing of a stage, failing paths by unit
# ----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Units are the top-level instances; the MACs count apart from the rest of
# the engine.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_engine\.g_mac)\[} $name -> unit] || [regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "ports"
}

set report [open $::env(REPORT_FILE) w]
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst] > 0} {
    puts $report "worst slack $name [format %.1f [get_property [lindex $worst 0] slack]] ps"
  }
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
puts $report "failing endpoints [llength $ends]"

set by_end {}
set by_pair {}
foreach end $ends {
  set slack [get_property $end slack]
  set to    [unit_of [get_property $end endpoint]]
  set from  [unit_of [get_property $end startpoint]]
  foreach {key table} [list $to by_end "$from -> $to" by_pair] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 $slack 0.0]
    }
    lassign [dict get [set $table] $key] count worst total
    dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}

foreach {title table} {"Failing endpoints by unit" by_end "Failing paths by start and end unit" by_pair} {
  puts $report "\n$title\n"
  puts $report [format "%-44s %8s %10s %12s" unit endpoints "worst ps" "total ps"]
  set rows {}
  dict for {key value} [set $table] {
    lappend rows [concat [list $key] $value]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst total
    puts $report [format "%-44s %8d %10.1f %12.1f" $key $count $worst $total]
  }
}
close $report

# The worst paths of each clock and exception group
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} \
  -digits 1 >> $::env(REPORT_FILE)
report_tns
report_wns
