# ----------------------------------------------------------------------------
# patch.txt  -  spare connections of the metal-only change
# ----------------------------------------------------------------------------

# Cell, pin and net, with release 1.3's names. A net named eco_* is new.

# Commit in the write's cycle, and its answer in read data bit 0 (c56)
spare_c56_nand2_0     A    _038064_
spare_c56_nand2_0     B    _037942_
spare_c56_nand2_0     Y    eco_commit_write_a
spare_c56_nand2_1     A    _037960_
spare_c56_nand2_1     B    net2004
spare_c56_nand2_1     Y    eco_commit_write_b
spare_c56_nor2_0      A    eco_commit_write_a
spare_c56_nor2_0      B    eco_commit_write_b
spare_c56_nor2_0      Y    eco_commit_write
spare_c56_ao22_0      A1   eco_commit_write
spare_c56_ao22_0      A2   _022662_
spare_c56_ao22_0      B1   _046885_
spare_c56_ao22_0      B2   _046885_
spare_c56_ao22_0      Y    eco_read_data0
u_registers.u_bridge.data[0]$_DFFE_PP_  D  eco_read_data0
spare_c56_inv_0       A    _038884_
spare_c56_inv_0       Y    eco_commit_request_n
_081112_              B    eco_commit_request_n
_095883_              B2   eco_commit_request_n
_095883_              B3   eco_commit_request_n
# Answer taken into the slave's data register bit 0 with the acknowledge (c37)
spare_c37_nand2_0     A    _038654_
spare_c37_nand2_0     B    _038655_
spare_c37_nand2_0     Y    eco_go_low_n
spare_c37_nand2_1     A    _022049_
spare_c37_nand2_1     B    net2036
spare_c37_nand2_1     Y    eco_go_high_n
spare_c37_nor2_0      A    eco_go_low_n
spare_c37_nor2_0      B    eco_go_high_n
spare_c37_nor2_0      Y    eco_go
spare_c37_inv_1       A    eco_go
spare_c37_inv_1       Y    eco_go_n
spare_c37_aoi22_0     A1   _037913_
spare_c37_aoi22_0     A2   _000033_
spare_c37_aoi22_0     B1   spare_c37_tie_lo
spare_c37_aoi22_0     B2   spare_c37_tie_lo
spare_c37_aoi22_0     Y    eco_answer_n
spare_c37_oai22_0     A1   eco_go_n
spare_c37_oai22_0     A2   eco_answer_n
spare_c37_oai22_0     B1   _037916_
spare_c37_oai22_0     B2   spare_c37_tie_lo
spare_c37_oai22_0     Y    eco_write_data0_n
spare_c37_inv_2       A    eco_write_data0_n
spare_c37_inv_2       Y    eco_write_data0
u_ahb.bridge_wdata[0]$_DFFE_PP_  D  eco_write_data0
# Completion on the answer in place of the count at the acknowledge (c37),
# with a delay cell for the hold of the short path from the answer bit
spare_c37_inv_0       A    _000001_
spare_c37_inv_0       Y    eco_write_data0_q
spare_c37_ao22_0      A1   _037913_
spare_c37_ao22_0      A2   _037913_
spare_c37_ao22_0      B1   _022249_
spare_c37_delay_0     A    eco_write_data0_q
spare_c37_delay_0     Y    eco_write_data0_late
spare_c37_ao22_0      B2   eco_write_data0_late
spare_c37_ao22_0      Y    eco_pending_n
_096476_              B    eco_pending_n
_096679_              B2   eco_pending_n
# The old commit_request register leaves its chain
u_lane1.u_reader.err_marker_place$_SDFF_PP0_  SI  _000335_
