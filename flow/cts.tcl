# ----------------------------------------------------------------------------
# cts.tcl  -  settings and SRAM clock pins before the clock tree
# ----------------------------------------------------------------------------

# Tool settings of the step
if {[info exists ::env(TOOL_CTS_TCL)]} {
  source $::env(TOOL_CTS_TCL)
}

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock nets here
# and tapped from the register tree once it is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off their clocks: [llength $::macro_clock_pins]"
