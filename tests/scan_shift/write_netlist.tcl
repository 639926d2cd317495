# ----------------------------------------------------------------------------
# write_netlist.tcl  -  stitched netlist of a layout, for simulation
# ----------------------------------------------------------------------------

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Physical cells have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP* FILL*} $::env(VERILOG_FILE)
