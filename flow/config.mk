# ----------------------------------------------------------------------------
# config.mk  -  ORFS design configuration of the Delavan-DUC
# ----------------------------------------------------------------------------

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)/..)

export DESIGN_NAME     = delavan_duc
export DESIGN_NICKNAME = delavan_duc
export PLATFORM        = asap7

# ============================================================================
# Design
# ============================================================================

export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
# The layout is built to the functional constraints with the hold windows
# of the shift mode where those are tighter.
export SDC_FILE      = $(PROJECT_DIR)/constraints/delavan_duc_flow.sdc

# Every stage so far is timed at the slow corner alone.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, and the clock gates stay as the RTL instantiates
# them. The platform sets this list with '=', so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_VIEWS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

export ADDITIONAL_LEFS += $(MACRO_VIEWS)
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The register files ship an empty GDS.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Floorplan
# ============================================================================

# Die of 3:2, wider than tall, with the pins in the margin. The height sets
# the core to 56% utilization (placed cells, taps and macros, without fill):
# 11,938, 146 and 5,033 um2 after placement in run 18 give 214.92 x 142.56
# um (528 rows, 55.9%). Derive it again whenever the placed cell area moves.
DIE_ASPECT_RATIO = 1.5
DIE_HEIGHT       = 144.72
CORE_MARGIN      = 1.08

DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(DIE_HEIGHT) * $(DIE_ASPECT_RATIO) }')
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) \
                   $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN), $(DIE_HEIGHT) - $(CORE_MARGIN) }')

# Macros and pins are placed with the floorplan, so the macro placer and
# the pin placer find nothing left to do.
export FOOTPRINT_TCL      = $(FLOW_CONFIG_DIR)/floorplan.tcl
export PDN_TCL            = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl

# Rows stop 2 um short of each macro, so channels of 18 um keep 14 um of
# rows with taps.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================

# From the tree on, every step times the slow and the fast corner, and wire
# values come from parasitics.tcl. Placement stays at the slow corner alone,
# so these apply only to the flow's steps of stages 4 to 6.
LATE_STEPS := $(filter do-cts do-grt do-route do-finish do-4_% do-5_% do-6_%,$(MAKECMDGOALS))

ifneq ($(LATE_STEPS),)
  export CORNERS               = slow fast
  export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
  export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
  export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/parasitics.tcl
  export SKIP_REPORT_METRICS   = 1
endif

# SLVT buffers keep the insertion delay of the core tree within 350 ps. The
# skew bound leaves room for the SRAM taps within the 80 ps of every sink.
export CTS_BUF_LIST  = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW  = 30

# SRAM clock pins are tapped from the register tree, 40 ps ahead of the
# registers' mean at SS, within 70 ps of the latest sink. That leaves 10 ps
# of the skew limit to routing.
export MACRO_CLOCK_LEAD     = 40
export MACRO_CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL

# Each SRAM port has its own clock gate, which the tap drives. The first
# choice of tap allows this much for the gate; later rounds measure it.
export MACRO_GATE_DELAY     = 30
export MACRO_GATE_CELL      = ICGx4_ASAP7_75t_SL
export CLOCK_SKEW_BUDGET    = 70

# A tap more than this many ps before its goal after sizing gets a delay
# buffer at its pin.
export MACRO_CLOCK_EARLY      = 10
export MACRO_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# Repair waits for the taps and for the port budgets, which count from the
# tree's mean arrival. The flow drops SDC_FILE before this step, so the
# constraints go by a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(PROJECT_DIR)/constraints/delavan_duc_flow.sdc
export HOLD_SLACK_MARGIN      = 10

# Hold is repaired with the kit's delay cells as well, which the platform's
# list of unused cells bars. A lane input needs some 340 ps at FF in scan
# shift, nine HB4 cells against 23 BUFx2.
export HOLD_CELLS             = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export PRE_CTS_TCL            = $(FLOW_CONFIG_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)/post_cts.tcl

# ============================================================================
# Routing and finish
# ============================================================================

export POST_GLOBAL_ROUTE_TCL  = $(FLOW_CONFIG_DIR)/route.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_CONFIG_DIR)/route_eco.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_CONFIG_DIR)/final.tcl
