# ----------------------------------------------------------------------------
# eco.tcl  -  metal-only change of a routed layout on its spares
# ----------------------------------------------------------------------------

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched [dict create]
set patched [dict create]
set cells_before [llength [$block getInsts]]

set patch [open $::env(PATCH_FILE)]
while {[gets $patch line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name pin net_name
  dict lappend patched $inst_name $pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # A used spare leaves the marking that held it through the flow, and its
  # tie net keeps that marking
  $inst setDoNotTouch false
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set touched $net_name $net
}
close $patch

if {[llength [$block getInsts]] != $cells_before} {
  error "ECO: the cell count changed"
}
puts "ECO: [dict size $touched] nets touched"

# Every input of a used spare is named in the patch, a tie included, so that
# no used gate keeps an input on its cluster's tie by mistake
dict for {inst_name pins} $patched {
  if {![string match spare_* $inst_name]} {
    continue
  }
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [lsearch -exact $pins $pin] < 0} {
      error "ECO: input $pin of spare $inst_name is not in the patch"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Each call goes on from the wires of the one before, which the router's own
# cleanup needs to close a dense region.
proc drc_count {file} {
  set count 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

for {set round 1} {$round <= 4} {incr round} {
  detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer M2 -top_routing_layer M7
  set markers [drc_count $::env(ECO_DIR)/eco_drc.rpt]
  puts "ECO: routing round $round leaves $markers markers"
  if {$markers == 0} {
    break
  }
}

write_db $::env(ECO_DIR)/6_1_fill.odb
write_def $::env(ECO_DIR)/eco.def
write_verilog $::env(ECO_DIR)/eco.v
