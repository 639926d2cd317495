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
export SDC_FILE      = $(PROJECT_DIR)/constraints/delavan_duc_func.sdc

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
# 12,480, 150 and 5,033 um2 at MAC_COUNT 10 give 218.16 x 144.72 um. Derive
# it again whenever the placed cell area moves.
DIE_ASPECT_RATIO = 1.5
DIE_HEIGHT       = 146.88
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place_repair.tcl
