# ----------------------------------------------------------------------------
# delavan_duc_eco.toml  -  sign-off of the metal-only change of release 1.3
# ----------------------------------------------------------------------------

include = "signoff/delavan_duc.limits.toml"
design  = "design.json"

# The synthesis of the current RTL, release 1.3's layout as make builds it
# at that release, and the change on it
[vars]
results = "build/flow/results/asap7/delavan_duc/base"
release = "build/eco/release13"
eco     = "build/flow/results/asap7/delavan_duc/eco13"

[files]
synth = "$results/1_2_yosys.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/delavan_duc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/delavan_duc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's LEF and typical Liberty are used as shipped. The kit's register
# file models have other ports than the LEF, so the project's own stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and the RTL leaves scan_in unread and scan_out tied low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_writer.write_pointer_gray*", "u_lane*.u_reader.read_pointer_gray*"]
reason = "7-bit Gray pointers of the elastic buffers, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.u_writer.ready*", "u_lane*.u_writer.marker_place_toggle*",
          "u_lane*.u_writer.overflow_toggle*", "u_lane*.u_reader.lane_active*"]
reason = "lane ready flag, writer error toggles and the core's lane active level"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.bridge_req*", "u_registers.u_bridge.bridge_ack*"]
reason = "request and acknowledge levels of the four-phase register bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.reset_stage2*", "u_context.commit_state*", "u_registers.irq_level*"]
reason = "core reset state, 2-bit Gray commit count and interrupt level into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.hclk_reset_n*"]
reason = "the registered AHB reset level into the core's own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_region*", "u_ahb.request_offset*", "u_ahb.bridge_write*", "u_ahb.bridge_wdata*"]
reason = "bridge address, write flag and write data, held while the request is high and taken once the core has synchronized it"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_bridge.data*"]
reason = "bridge read data, held while the acknowledge is high and taken once hclk has synchronized it"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Sustained output only: the workload run's core cycles 14230 to 23508, the
# 1,031 whole output periods of 9 cycles from the first output after the
# release (strobe sampled in cycle 13830, latency 400) to the last period
# that ends before the run stops at 21,259.108 ns. Cycle c starts at
# 2 + 0.904c ns (Delavan-DUC specification, section 14.4).
[power]
mode    = "func"
from_ns = 12865.920
to_ns   = 21254.136

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave takes SEQ like NONSEQ and BUSY like IDLE, so only htrans[1] decides"

# ----------------------------------------------------------------------------
# Release 1.1 targets
# ----------------------------------------------------------------------------

# Sustained-workload power at TT over the window above, 9% below release
# 1.0's 159.2 mW
[[goal]]
figure = "power_mw"
max    = 145

# Placed standard cells, 5% below release 1.0's 89,474
[[goal]]
figure = "placed_cells"
max    = 85000

# 3:2 die of 217.08 x 144.72 um that 56% utilization gives for release 1.1
[[goal]]
figure = "die_area_um2"
max    = 31416.2

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Every cell of release 1.3 stays where it is, with its master, the clock
# tree and the fill, so only the wiring differs
[frozen]
start  = "$release/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a metal-only change on the spares of release 1.3 (Delavan-DUC specification, section 20.4)"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
