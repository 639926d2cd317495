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
# The wrapper's gate is the smallest ICG, which gave a macro pin its clock
# some 100 ps late, so each macro gate is swapped for a strong one here.
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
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
      set gate [$other getInst]
      if {[$other isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $gate_master
        set tapped [$gate findITerm CLK]
        set net [$tapped getNet]
      }
    }
    lappend ::macro_clock_pins [list $tapped [$net getName] $iterm]
    $tapped disconnect
  }
}
puts "Macro clock pins taken off their clocks: [llength $::macro_clock_pins]"
