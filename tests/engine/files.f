rtl/duc_pkg.sv
tests/cells/ICGx1_ASAP7_75t_R.sv
rtl/duc_clock_gate.sv
macros/fakeregfile_128x64.sv
macros/fakeregfile_64x64.sv
rtl/duc_regfile_128x64.sv
rtl/duc_regfile_64x64.sv
rtl/duc_mac.sv
rtl/duc_engine_select.sv
rtl/duc_engine_output.sv
rtl/duc_engine.sv
tests/engine/engine_bench.sv
tests/engine/tb_engine.sv
