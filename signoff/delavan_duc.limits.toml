# ----------------------------------------------------------------------------
# delavan_duc.limits.toml  -  sign-off limits of the Delavan-DUC block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Size for the size check, which accepts up to 1.5 times it in synthesized
# cells: twice the estimate of about 50,000 placed cells.
cells = 100000

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeram7_256x32    = 2.0

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
# Every clock-domain crossing, Gray pointer buses included, is bounded at 720 ps.
max_delay_ns = 0.72

# Clocks in functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes          = ["func"]
period_ns      = 10.85
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.120, 0.120]

# Clocks in scan shift: every domain at 100 MHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.120, 0.120]

# Lanes, west edge: source-synchronous with each lane's own clock at the pin
[[timing.port]]
name     = ["lane_data0", "lane_data1", "lane_data2", "lane_data3",
            "lane_ctrl0", "lane_ctrl1", "lane_ctrl2", "lane_ctrl3"]
modes    = ["func"]
input_ns = [0.4, 3.8]
against  = "pin"

# Frame strobe, north edge
[[timing.port]]
name     = ["frame_strobe"]
modes    = ["func"]
input_ns = [0.0, 0.4]

# Antenna output, east edge
[[timing.port]]
name      = ["ant_data", "ant_valid", "ant_mark"]
modes     = ["func"]
output_ns = [0.0, 0.36]

# AHB-Lite and interrupt, north edge: the fabric router is distant, and hresetn is
# released on an hclk edge as AHB-Lite specifies
[[timing.port]]
name      = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn",
             "hreadyout", "hresp", "hrdata", "irq"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
load_ff   = 10.0

# Scan ports while the block is functional
[[timing.port]]
name       = ["scan_en", "scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift: half the tester period on each side
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals from the testbench
# ----------------------------------------------------------------------------

# Sustained workload: samples per second on each antenna, 2 valid cycles in 9
[[goal]]
figure = "bench_antenna_msps"
min    = 245.75

# Boundary word to the last carrier's first new-profile filter output
[[goal]]
figure = "bench_reprime_cycles"
max    = 72

# Largest difference between a measured frame-strobe-to-antenna latency and its programmed value
[[goal]]
figure = "bench_latency_error_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline at RTL freeze
# ----------------------------------------------------------------------------

# 3:2 die of 220.32 x 146.88 um that 56% utilization gives at freeze
[[goal]]
figure = "die_area_um2"
max    = 32361
