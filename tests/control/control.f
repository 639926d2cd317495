rtl/duc_pkg.sv
rtl/duc_sync.sv
rtl/duc_reset_sync.sv
tests/cells/ICGx1_ASAP7_75t_R.sv
rtl/duc_clock_gate.sv
rtl/duc_ahb_slave.sv
rtl/duc_bridge_core.sv
rtl/duc_registers.sv
rtl/duc_regfile_128x64.sv
rtl/duc_regfile_64x64.sv
rtl/duc_ram_256x32.sv
macros/fakeregfile_128x64.sv
macros/fakeregfile_64x64.sv
macros/fakeram7_256x32.sv
tests/control/control_targets.sv
tests/control/control_tb.sv
