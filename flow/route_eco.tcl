# ----------------------------------------------------------------------------
# route_eco.tcl  -  slew and hold repair on the routed layout
# ----------------------------------------------------------------------------

# Detailed routing moves hold by some tens of ps against the global
# routes, and run 07 ended 23.7 ps short at FF on two SRAM write-data pins.
# The routes are extracted, and where hold is short, delay cells go in, only
# the new and changed cells move, and their nets are routed again.

set block [ord::get_db_block]

proc extract_routes {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_hold {title} {
  foreach corner $::env(CORNERS) {
    puts [format "%s: %-5s setup wns %7.1f hold wns %7.1f tns %9.1f" $title $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
      [total_negative_slack -min -scene $corner]]
  }
}

define_process_corner -ext_model_index 0 X
extract_routes 5_2_route_eco_before
report_hold "routed"

set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {worst_slack -min -scene $corner}]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Routed wires also slow some slews past the limit: release run 23 found a
# net of twelve loads at 340 ps against 320 at SS. Slew and load are
# repaired on the extracted routes first. The functional constraints hold
# scan_en at 0, which leaves its buffer tree without slews in this session,
# while sign-off judges every net: run 33 read 337.6 ps on a scan_en net of
# eleven loads. The tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# This session reads hold at FF some ps better than sign-off, which times
# one corner at a time: run 32 read +2.5 ps where sign-off found -0.9 ps on
# an hclk path into a coefficient macro. Every end under the margin is
# repaired up to it.
set hold_margin 6
if {$worst_hold < $hold_margin} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

# Cells that were placed stay where they are unless the repair resized
# them, so that their routes stand.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "Route ECO: [dict size $changed] nets to route again"
if {[dict size $changed] == 0} {
  puts "Route ECO: slew, load and hold met, nothing to do"
  return
}

global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

extract_routes 5_2_route_eco_after
report_hold "after ECO"
