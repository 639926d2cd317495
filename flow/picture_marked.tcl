# ----------------------------------------------------------------------------
# picture_marked.tcl  -  layout picture with a list of cells marked
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF_FILE)

set names {}
set list [open $::env(CELLS_FILE)]
while {[gets $list line] >= 0} {
  lappend names [lindex [split $line "\t"] 0]
}
close $list

# Wires are left out, so that the listed cells show against the placement.
proc save_picture {} {
  gui::fit
  foreach group {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    catch {gui::set_display_controls $group visible false}
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      gui::highlight_inst $name 0
    }
  }
  save_image -width 1600 $::env(IMAGE_FILE)
}
gui::show save_picture false
