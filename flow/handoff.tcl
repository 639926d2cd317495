# ----------------------------------------------------------------------------
# handoff.tcl  -  timing model, abstract and constraints of the block
# ----------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

read_spef $::env(SPEF_FILE)

# Port budgets count from the tree's mean arrival, so the constraints are
# read with the tree in place and written out resolved. The input drivers
# are left out, because the integration brings drivers of its own and no
# view may carry the block's.
set ::clock_tree_built 1
set ::skip_input_drivers 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}

# The model includes the source latency, which the integration sets.
if {[info exists ::env(LIB_OUT)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
}

# The busy layers (M1 to M7 and the implants) closed over the whole die,
# the straps of M8 and M9 kept as drawn. The signal pins are opened up and
# the supply pins cleared afterwards, by scripts/abstract_lef.py.
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -edge_detail 0 $::env(LEF_OUT)
}
