# ----------------------------------------------------------------------------
# delavan_duc_common.sdc  -  loads, derates and crossings of both modes
# ----------------------------------------------------------------------------

# Every crossing and asynchronous input is bounded, with no clock groups.
set crossing_bound 720

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

set ahb_ports [get_ports {hsel haddr htrans hwrite hsize hwdata hready hresetn
                          hreadyout hresp hrdata irq}]

set_load  4 [all_inputs]
set_load  4 [all_outputs]
set_load 10 $ahb_ports

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the margin of
# the cells at every corner. Their setup and hold times grow on both sides.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} {
  set macro_cells [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late  -cell_delay 1.10 $macro_cells
  set_timing_derate -early -cell_check 1.10 $macro_cells
  set_timing_derate -late  -cell_check 1.10 $macro_cells
}

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

set core_reset_stages [get_cells u_core_reset.reset_stage*]

# The resets are asserted without a clock and released through two-stage
# synchronizers in their own domains, so only the wire to the two stages is
# bounded and removal is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stages

foreach lane {0 1 2 3} {
  set lane_reset_stages [get_cells u_lane$lane.u_lane_reset.reset_stage*]

  # Lane reset into its own synchronizer, bounded like the core reset
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to $lane_reset_stages
  set_false_path -hold -from [get_ports lane_rst_n$lane] -to $lane_reset_stages
}

# ----------------------------------------------------------------------------
# Lanes and core
# ----------------------------------------------------------------------------

foreach lane {0 1 2 3} {
  set writer u_lane$lane.u_writer
  set reader u_lane$lane.u_reader

  set write_pointer      [get_cells $writer.write_pointer_gray*]
  set write_pointer_sync [get_cells $reader.u_write_pointer_sync.sync_stage1*]
  set read_pointer       [get_cells $reader.read_pointer_gray*]
  set read_pointer_sync  [get_cells $writer.u_read_pointer_sync.sync_stage1*]
  set writer_status      [get_cells "$writer.ready* $writer.marker_place_toggle* $writer.overflow_toggle*"]
  set writer_status_sync [get_cells "$reader.u_ready_sync.sync_stage1* $reader.u_error_sync.sync_stage1*"]
  set lane_active        [get_cells $reader.lane_active*]
  set lane_active_sync   [get_cells $writer.u_active_sync.sync_stage1*]

  # The write pointer is a Gray count that changes one bit per word, so the
  # core samples at most one bit in motion. The bound keeps the bits within
  # one core cycle of each other, and hold has no meaning between the
  # asynchronous clocks.
  set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
  set_false_path -hold -from $write_pointer -to $write_pointer_sync

  # The read pointer is a Gray count too, bounded the same way into the lane.
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
  set_false_path -hold -from $read_pointer -to $read_pointer_sync

  # The ready flag and the error toggles are levels that hold for many core
  # cycles, so only their wire delay into the synchronizers is bounded.
  set_max_delay $crossing_bound -ignore_clock_latency -from $writer_status -to $writer_status_sync
  set_false_path -hold -from $writer_status -to $writer_status_sync

  # Lane active is a core level that holds for many lane cycles.
  set_max_delay $crossing_bound -ignore_clock_latency -from $lane_active -to $lane_active_sync
  set_false_path -hold -from $lane_active -to $lane_active_sync
}

# ----------------------------------------------------------------------------
# AHB slave and core
# ----------------------------------------------------------------------------

set bridge u_registers.u_bridge

set request           [get_cells u_ahb.bridge_req*]
set request_sync      [get_cells $bridge.u_request_sync.sync_stage1*]
set acknowledge       [get_cells $bridge.bridge_ack*]
set acknowledge_sync  [get_cells u_ahb.u_ack_sync.sync_stage1*]
set core_state        [get_cells {u_core_reset.reset_stage2* u_context.commit_state* u_registers.irq_level*}]
set core_state_sync   [get_cells {u_ahb.u_core_reset_sync.sync_stage1* u_ahb.u_commit_sync.sync_stage1*
                                  u_ahb.u_irq_sync.sync_stage1*}]
set hresetn_sync      [get_cells $bridge.u_hresetn_sync.sync_stage1*]
set request_words     [get_cells {u_ahb.request_region* u_ahb.request_offset* u_ahb.bridge_write*
                                  u_ahb.bridge_wdata*}]
set captured_words    [get_cells "$bridge.region* $bridge.offset* $bridge.reg_write* $bridge.data*"]
set read_words        [get_cells $bridge.data*]
set read_capture      [get_cells u_ahb.bridge_wdata*]

# Request and acknowledge are the two levels of a four-phase handshake, each
# stable until the other side has answered, so only their wire delay is
# bounded and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Core reset state, the 2-bit Gray commit count and the interrupt level cross
# to hclk as levels that hold for several hclk cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_state -to $core_state_sync
set_false_path -hold -from $core_state -to $core_state_sync

# hresetn crosses into the core as a level, from its hclk register through
# the core's own synchronizer.
set hresetn_copy      [get_cells u_ahb.hclk_reset_n*]
set_max_delay $crossing_bound -ignore_clock_latency -from $hresetn_copy -to $hresetn_sync
set_false_path -hold -from $hresetn_copy -to $hresetn_sync

# Address, write flag and write data stay unchanged while the request is
# high, and the core takes them only after it has synchronized the request.
set_max_delay $crossing_bound -ignore_clock_latency -from $request_words -to $captured_words
set_false_path -hold -from $request_words -to $captured_words

# Read data stays unchanged while the acknowledge is high, and hclk takes it
# only after it has synchronized the acknowledge.
set_max_delay $crossing_bound -ignore_clock_latency -from $read_words -to $read_capture
set_false_path -hold -from $read_words -to $read_capture
