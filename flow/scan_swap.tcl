# ----------------------------------------------------------------------------
# scan_swap.tcl  -  plain flops to SDFH/SDFL scan flops
# ----------------------------------------------------------------------------

# Each DFFHQNxN (DFFLQNxN) becomes SDFHxN (SDFLxN) of the same threshold
# under the same name, with SE on scan_en and SI left open until the chains
# are stitched. The scan flops have no asynchronous reset, so the reset
# synchronizers' DFFASRHQN flops stay as they are.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive threshold]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Constraints that named only swapped flops went with them, so the
# constraints of the synthesized netlist are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "Scan swap: $swapped flops now scan flops, $left plain flops left"
if {$left > 0} {
  utl::error FLW 920 "$left plain flops have no scan twin"
}
