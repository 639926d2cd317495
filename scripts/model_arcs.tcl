# ----------------------------------------------------------------------------
# model_arcs.tcl  -  boundary arcs of the block or its timing model
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "model arcs: cannot run: $message"
  exit 2
}

foreach name {SIDE LIBS ARCS_FILE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set side $::env(SIDE)
switch $side {
  block   { set inputs {ODB_FILE SPEF_FILE SDC_FILE} }
  model   { set inputs {WRAPPER_FILE LOADS_FILE} }
  default { stop "SIDE must be block or model, not $side" }
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name is not set or cannot be read"
  }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} {
    stop "cannot read $lib"
  }
}

# Ports and their clocks. Every input gives a setup and a hold arc, every
# output a late and an early clock-to-output arc. The functional constraints
# time the scan ports too, one chain of each kind of clock here.
set input_arcs {
  lane_data0[0]   lane_clk0
  lane_data3[31]  lane_clk3
  lane_ctrl1      lane_clk1
  haddr[2]        hclk
  hwdata[31]      hclk
  scan_in[0]      core_clk
  scan_in[16]     hclk
  scan_in[18]     lane_clk0
}
set output_arcs {
  ant_data[0]     core_clk
  ant_data[127]   core_clk
  hrdata[0]       hclk
  hrdata[31]      hclk
  scan_out[0]     core_clk
  scan_out[16]    hclk
  scan_out[18]    lane_clk0
}

set arcs [open $::env(ARCS_FILE) w]

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The block as the views are written: the final database, its parasitics
# and the functional constraints without input drivers, with the tree in
# place and no source latency.
if {$side eq "block"} {
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  set ::skip_input_drivers 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # The output loads and the global derates of the constraints, which the
  # model side takes over
  set resolved [file rootname $::env(ARCS_FILE)]_resolved.sdc
  write_sdc -no_timestamp $resolved
  set file [open $resolved]
  set text [read $file]
  close $file
  foreach {port clock} $output_arcs {
    set pattern "set_load -pin_load (\\S+) \\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]"
    if {![regexp -line $pattern $text -> load]} {
      stop "no set_load on $port in the constraints"
    }
    puts $arcs "load $port $load"
  }
  foreach {line early_late derate} [regexp -all -inline -line {^set_timing_derate -(early|late) (\S+)$} $text] {
    puts $arcs "derate $early_late $derate"
  }
}

# The model as one cell of a wrapper, clocked at its ports, with no input
# driver and with the block's output loads. The model's delay arcs are
# written without the on-chip variation derate, which its setup and hold
# arcs include, so the block's global derate is applied here as a top
# would apply it. Clocks are propagated: with ideal ones the model's clock
# tree delay is taken off every arc.
if {$side eq "model"} {
  read_verilog $::env(WRAPPER_FILE)
  link_design [expr {[info exists ::env(WRAPPER_TOP)] ? $::env(WRAPPER_TOP) : "wrapper"}]

  set clocks [lsort -unique [concat [dict values $input_arcs] [dict values $output_arcs]]]
  foreach clock $clocks {
    create_clock -name $clock -period 10000 [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  foreach {port clock} $input_arcs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $output_arcs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }

  set file [open $::env(LOADS_FILE)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^load (\S+) (\S+)$} $line -> port load]} {
      set_load $load [get_ports $port]
      puts $arcs $line
    }
    if {[regexp {^derate (early|late) (\S+)$} $line -> early_late derate]} {
      set_timing_derate -$early_late $derate
      puts $arcs $line
    }
  }
  close $file
}

report_worst_slack -max

# ============================================================================
# Arcs
# ============================================================================

# Inputs: the worst paths into the registers, as JSON, from which the
# comparison takes data delay, setup or hold time and capture latency.
foreach {port clock} $input_arcs {
  foreach {kind delay} {setup max hold min} {
    if {![llength [get_ports -quiet $port]]} {
      puts $arcs "arc $kind $port $clock none"
      continue
    }
    set report [with_output_to_variable text \
                  [list report_checks -from [get_ports $port] -path_delay $delay \
                     -group_path_count 200 -endpoint_path_count 1 -format json -digits 6]]
    puts $arcs "arc $kind $port $clock json"
    puts $arcs [string trim $text]
    puts $arcs "end"
  }
}

# Outputs: the port's late and early arrival, rise or fall, from the
# clock edge at the clock port
foreach {port clock} $output_arcs {
  foreach {kind property} {output_late arrival_max output_early arrival_min} {
    set value ""
    if {[llength [get_ports -quiet $port]]} {
      set value [get_property [get_ports $port] $property]
    }
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value none
    }
    puts $arcs "arc $kind $port $clock $value"
  }
}

close $arcs
exit 0
