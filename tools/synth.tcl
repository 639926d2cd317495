# ----------------------------------------------------------------------------
# synth.tcl  -  gatesyn synthesis of the Delavan-DUC
# ----------------------------------------------------------------------------

# Settings come from tools.mk through the environment.
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT_DIR)
set report    $env(SYNTH_REPORT_DIR)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros' views come last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

set_dont_use $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Units that the file list does not name yet are taken from the RTL folder.
read_rtl -top $top -library_dir $env(SYNTH_RTL_DIR) $env(SYNTH_FILES)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its cell, its name and its polarity, so
# that the sign-off RTL check can pair them and the scan swap finds them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A counting run keeps the top-level units apart, so that the report gives
# cells by unit. Its netlist is not used.
if {[info exists env(SYNTH_UNITS)]} {
  set_keep_hierarchy $env(SYNTH_UNITS)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir $env(SYNTH_SDC_HELPERS) $env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results                  > $report/synth_results.txt
report_estimate -path_count 4   > $report/synth_estimate.txt
report_cell_usage               > $report/synth_cells.txt
report_cell_usage -flat         > $report/synth_cells_flat.txt
report_memories                 > $report/synth_memories.txt
