# ----------------------------------------------------------------------------
# stop_proof.sby  -  saturation flags of the combiner, k-induction
# ----------------------------------------------------------------------------

[tasks]
stop        prove
power_up    prove
short_reset prove
reach

[options]
prove:
mode prove
depth 12
--
reach:
mode cover
depth 20
--
timeout 300

[engines]
smtbmc yices

[script]
stop:        read_slang -G RESET_CYCLES=1 -G HISTORY_GUARD=1 --top saturation_stop_proof duc_pkg.sv duc_combiner.sv stop_proof.sv
power_up:    read_slang -G RESET_CYCLES=4 -G HISTORY_GUARD=0 --top saturation_stop_proof duc_pkg.sv duc_combiner.sv stop_proof.sv
short_reset: read_slang -G RESET_CYCLES=1 -G HISTORY_GUARD=0 --top saturation_stop_proof duc_pkg.sv duc_combiner.sv stop_proof.sv
reach:       read_slang -G RESET_CYCLES=1 -G HISTORY_GUARD=1 --top saturation_stop_proof duc_pkg.sv duc_combiner.sv stop_proof.sv
prep -top saturation_stop_proof

[files]
duc_pkg.sv
duc_combiner.sv
stop_proof.sv
