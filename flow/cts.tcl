# ----------------------------------------------------------------------------
# cts.tcl  -  settings and SRAM clock pins before the clock tree
# ----------------------------------------------------------------------------

# Tool settings of the step
if {[info exists ::env(TOOL_CTS_TCL)]} {
  source $::env(TOOL_CTS_TCL)
}

# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock nets here
# and tapped from the register tree once it is built (post_cts.tcl). Where
# a port's own clock gate drives the pin, the gate's clock input is taken
# off instead, and the pin's arrival is still the one that is tuned.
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
    set tapped $iterm
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isOutputSignal] && [string match ICG* [$master getName]]} {
        set tapped [[$other getInst] findITerm CLK]
        set net [$tapped getNet]
      }
    }
    lappend ::macro_clock_pins [list $tapped [$net getName] $iterm]
    $tapped disconnect
  }
}
puts "Macro clock pins taken off their clocks: [llength $::macro_clock_pins]"
