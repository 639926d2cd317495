# ----------------------------------------------------------------------------
# port_buffers.tcl  -  hold the buffers at the ports
# ----------------------------------------------------------------------------

# Setup repair after placement took out lane_rst_n3's input buffer in runs
# 30 to 32, so the port drove its reset synchronizer directly, which
# sign-off fails. Every buffer on a port's net is held from here on. Hold
# repair then adds its cells behind the buffer instead of resizing it.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "Port buffers: $held held"
