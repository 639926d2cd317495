# ----------------------------------------------------------------------------
# export_netlist.tcl  -  netlist of a stage without the scan outputs
# ----------------------------------------------------------------------------

# The scan outputs carry the chains, which the RTL lacks, so they are taken
# off the netlist that is compared with it.
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
