# ----------------------------------------------------------------------------
# parasitics.tcl  -  wire values from the clock tree on
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the tree runs on M5
# (19 ohm/um), which left the estimated insertion delay far too long.
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform's values, which stops the
# drop analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
