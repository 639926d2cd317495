# ----------------------------------------------------------------------------
# delavan_duc_drivers.sdc  -  driving cell of every input
# ----------------------------------------------------------------------------

# The hand-off views are written with skip_input_drivers set, because the
# integration brings drivers of its own.
if {![info exists ::skip_input_drivers] || !$::skip_input_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
