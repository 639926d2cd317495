# ----------------------------------------------------------------------------
# cts.tcl  -  laypnr settings of the clock tree step
# ----------------------------------------------------------------------------

# No limit of the block asks for crosstalk repair, which only adds buffers.
# The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0

# laypnr's tree builder trades skew for setup slack unless it is bounded.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW)]
