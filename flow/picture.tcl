# ----------------------------------------------------------------------------
# picture.tcl  -  layout picture from a DEF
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

# save_image draws only once the viewer is up.
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(IMAGE_FILE)
}
gui::show save_picture false
