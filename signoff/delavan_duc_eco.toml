# ----------------------------------------------------------------------------
# delavan_duc_eco.toml  -  sign-off configuration of release 1.2, the ECO
# ----------------------------------------------------------------------------

include = "signoff/delavan_duc.limits.toml"
# The patched RTL, bench and model, which make eco-sources applies to a copy
design  = "eco/design.json"

[vars]
release = "build/flow/results/asap7/delavan_duc/base"
eco     = "build/flow/results/asap7/delavan_duc/eco"

# The patched RTL's synthesis, and the layout of the ECO on release 1.1's
[files]
synth = "build/eco/synth/delavan_duc.v"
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

# Sustained output only, as for release 1.1: the workload run's core cycles
# 14230 to 23508, whose timing the patched bench leaves as it was
# (Delavan-DUC specification, section 14.4)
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
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "$release/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "placement: the 116 gates and buffers of the old cones of the bridge read data and the interrupt level, which the patch leaves without loads, are removed; clock_tree: the patch's 22 new flops are added sinks"

# Written from the ECO stage's lists of removed cells and new registers;
# make eco compares them.
except = [
  "_085812_", "_085813_", "_086020_", "_086021_", "_086022_", "_086023_",
  "_086024_", "_089094_", "_089113_", "_089114_", "_089115_", "_089116_",
  "_089157_", "_089280_", "_094760_", "_094761_", "_094762_", "_097321_",
  "_097322_", "_097323_", "_098115_", "_098116_", "_098282_", "_098289_",
  "_098290_", "_098291_", "_098292_", "_098293_", "_098294_", "_098933_",
  "_098934_", "_098935_", "_098936_", "_098937_", "_098938_", "_103222_",
  "_103223_", "_103224_", "_103225_", "_103226_", "_103227_", "_103228_",
  "_103348_", "_103349_", "_103350_", "_103351_", "_103352_", "_103353_",
  "_103354_", "_103355_", "_103356_", "_103357_", "_103381_", "_103704_",
  "_103813_", "_103814_", "_105872_", "_105873_", "_105948_", "_105949_",
  "_105979_", "_105980_", "_106663_", "_106664_", "_107208_", "_107209_",
  "_110683_", "_110684_", "_110685_", "_111428_", "_111429_", "_111435_",
  "_111436_", "_111437_", "_112715_", "_113084_", "_113085_", "_113103_",
  "_113104_", "_113105_", "_113106_", "_116889_", "_116890_", "_116891_",
  "_116892_", "_116893_", "_116894_", "_117343_", "_117344_", "_117345_",
  "_119501_", "_119502_", "_119807_", "_119808_", "rebuffer2636", "rebuffer2638",
  "rebuffer2642", "rebuffer2645", "rebuffer2646", "rebuffer2653", "rebuffer2654", "rebuffer2655",
  "rebuffer2662", "rebuffer4162", "rebuffer4163", "rebuffer4164", "rebuffer4165", "rebuffer4166",
  "rebuffer4186", "rebuffer4187", "rebuffer4188", "rebuffer4189", "rebuffer4190", "rebuffer4191",
  "rebuffer4192", "rebuffer7698",
  "u_combiner.ant_saturated[0]$_SDFF_PP0_", "u_combiner.ant_saturated[1]$_SDFF_PP0_",
  "u_combiner.ant_saturated[2]$_SDFF_PP0_", "u_combiner.ant_saturated[3]$_SDFF_PP0_",
  "u_combiner.recent_clipped[0]$_DFF_P_", "u_combiner.recent_clipped[1]$_DFF_P_",
  "u_combiner.recent_clipped[2]$_DFF_P_", "u_combiner.recent_clipped[3]$_DFF_P_",
  "u_combiner.recent_clipped[4]$_DFF_P_", "u_combiner.recent_clipped[5]$_DFF_P_",
  "u_registers.saturation_bits[0]$_SDFF_PP0_", "u_registers.saturation_bits[1]$_SDFF_PP0_",
  "u_registers.saturation_bits[2]$_SDFF_PP0_", "u_registers.saturation_bits[3]$_SDFF_PP0_",
  "u_registers.saturation_enable[0]$_SDFFE_PP0P_", "u_registers.saturation_enable[1]$_SDFFE_PP0P_",
  "u_registers.saturation_enable[2]$_SDFFE_PP0P_", "u_registers.saturation_enable[3]$_SDFFE_PP0P_",
  "u_registers.saturation_events[0]$_SDFF_PP0_", "u_registers.saturation_events[1]$_SDFF_PP0_",
  "u_registers.saturation_events[2]$_SDFF_PP0_", "u_registers.saturation_events[3]$_SDFF_PP0_",
]

# ----------------------------------------------------------------------------
# Release 1.1 targets
# ----------------------------------------------------------------------------

# Sustained-workload power at TT, 9% below release 1.0's 159.2 mW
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
# Release 1.2 ECO targets (specification, section 19.3)
# ----------------------------------------------------------------------------

# The patch's cone of 251 cells, with room for slew and hold buffers
[[goal]]
figure = "cells_added"
max    = 800

# A frozen layout
[[goal]]
figure = "cells_moved"
max    = 0

# 5% of release 1.1's 88,895 nets
[[goal]]
figure = "nets_rerouted"
max    = 4444
