# ----------------------------------------------------------------------------
# Makefile  -  Delavan-DUC implementation flow
# ----------------------------------------------------------------------------

DESIGN  := delavan_duc
THREADS := 4

BUILD   := build/flow
RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS    := $(BUILD)/logs/asap7/$(DESIGN)/base
REPORTS := $(BUILD)/reports/asap7/$(DESIGN)/base
STAMPS  := $(BUILD)/stamps

FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_HOME = /opt/signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
include tools/resets.mk
include tools/checks.mk
include tools/sweep.mk
include tools/benches.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth synth-units floorplan place cts grt route gds handoff signoff release picture report-place \
        check-floorplan make-names gating-test scan-enable-timing ci ci-flow ci-early ci-equiv sweep clean FORCE

all: gds handoff

# ============================================================================
# Inputs
# ============================================================================

# RTL in the order of design.json, the package first
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
  RTL_FILES := rtl/duc_pkg.sv $(filter-out rtl/duc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC     ?= constraints/$(DESIGN)_func.sdc
SDC_ALL  = $(wildcard $(dir $(SDC))*.sdc)

CLOCKS := core_clk, hclk, lane_clk0, lane_clk1, lane_clk2, lane_clk3

comma := ,
empty :=
space := $(empty) $(empty)

# Slow-corner cells of the three thresholds, then the macros' views
THRESHOLDS := L R SL
CELL_LIBS = $(foreach vt,$(THRESHOLDS), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)

# Scan flops come in at the floorplan, and DFFHQx4 has none.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The stages through placement read config.mk only up to its clock tree
# section, so that settings of the later stages leave the placement standing.
PLACE_CONFIG  := $(STAMPS)/config_place.mk
FLOW_SCRIPTS  := $(PLACE_CONFIG) $(addprefix flow/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl \
                   spares.tcl spares.txt port_buffers.tcl post_global_place.tcl place_repair.tcl)
CTS_SCRIPTS   := flow/config.mk $(addprefix flow/,parasitics.tcl clock_report.tcl cts.tcl post_cts.tcl) $(TOOL_HOOKS)
ROUTE_SCRIPTS := flow/route.tcl flow/route_eco.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         FLOW_VARIANT=base NUM_CORES=$(THREADS) $(ORFS_TOOL_ARGS)

# ============================================================================
# Content digests
# ============================================================================

# A stage reruns when the digest of its inputs changes. The digest file is
# rewritten only then, so its date tells make whether the content changed.
# $(call digest,files,words)
define digest
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(PLACE_CONFIG): FORCE
	@mkdir -p $(STAMPS)
	@perl -0pe 's/\n+# =+\n# Clock tree\n.*\z/\n/s' flow/config.mk > $@

$(STAMPS)/synth.sha: FORCE
	$(call digest,$(RTL_FILES) $(wildcard rtl/*.sv) $(SDC_ALL) tools/synth.tcl, \
	  $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(TOOL_VERSIONS))

$(STAMPS)/floorplan.sha: $(RESULTS)/1_2_yosys.v $(PLACE_CONFIG) FORCE
	$(call digest,$(RESULTS)/1_2_yosys.v $(SDC_ALL) $(FLOW_SCRIPTS),$(TOOL_VERSIONS) $(FLOW_HOME))

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha $(PLACE_CONFIG) FORCE
	$(call digest,$(STAMPS)/floorplan.sha $(FLOW_SCRIPTS),)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call digest,$(STAMPS)/place.sha $(CTS_SCRIPTS),)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call digest,$(STAMPS)/cts.sha $(ROUTE_SCRIPTS),)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha
	$(call synthesize,$(DESIGN),$(addprefix $(CURDIR)/,$(RTL_FILES)),$(CURDIR)/$(SDC),$(CURDIR)/$(BUILD)/synth,$(CURDIR)/$(REPORTS))
	mkdir -p $(RESULTS) $(LOGS)
	echo "source $(CURDIR)/$(SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(call reference,$(DESIGN),$(addprefix $(CURDIR)/,$(RTL_FILES)),$(CURDIR)/$(BUILD)/synth/reference.v)
	cp $(BUILD)/synth/$(DESIGN).v $@

# Cells by unit, from a second run that keeps the top-level units apart
UNITS := duc_lane duc_release duc_context duc_gain_ramp duc_engine duc_halfband1 duc_halfband2 \
         duc_nco_mixer duc_combiner duc_ahb_slave duc_registers duc_reset_sync

synth-units: $(REPORTS)/units/synth_cells.txt

$(REPORTS)/units/synth_cells.txt: $(STAMPS)/synth.sha
	$(call synthesize,$(DESIGN),$(addprefix $(CURDIR)/,$(RTL_FILES)),$(CURDIR)/$(SDC),$(CURDIR)/$(BUILD)/synth_units,$(CURDIR)/$(REPORTS)/units,SYNTH_UNITS="$(UNITS)")

# ============================================================================
# Layout
# ============================================================================

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.def $(REPORTS)/place_timing.txt

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global routing stands alone, so that its overflow and timing can be judged
# before the detailed router starts.
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

gds: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(REPORTS)/route.png $(REPORTS)/spares.png

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final.tcl
	$(ORFS) do-finish do-gds

# The final report writes the final DEF beside the database.
$(RESULTS)/6_final.def: $(RESULTS)/6_final.gds
	@test -f $@

# A DEF beside each saved stage
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, netlist and parasitics of the final layout, its abstract, a timing
# model for each corner and the constraints of each mode at each corner,
# resolved against the built tree. Each model and each set of constraints is
# written in a session of its own, so that no corner's delays leak into
# another's: the port budgets count from the register nearest the tree's
# mean arrival, which differs from corner to corner. The models and
# constraints are written without input drivers, which the integration
# brings.
HANDOFF ?= $(BUILD)/handoff

HANDOFF_SOURCE := $(RESULTS)
MODEL_CORNERS := SS FF TT

# A mode and corner pair, named MODE_CORNER
HANDOFF_PAIRS := $(foreach mode,$(CHECK_MODES),$(addprefix $(mode)_,$(MODEL_CORNERS)))
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

corner_libs = $(foreach vt,$(THRESHOLDS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) $(MACRO_LIBS)

HANDOFF_SDC   := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF)/$(DESIGN)_$(pair).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .v .spef .lef) $(HANDOFF_SDC) \
                 $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_REPORTS := $(HANDOFF)/$(DESIGN)_gray_bus.rpt $(HANDOFF)/$(DESIGN)_model_check.rpt \
                   $(HANDOFF)/$(DESIGN)_constraint_check.rpt $(HANDOFF)/$(DESIGN)_latency_sweep.rpt

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

HANDOFF_RUN = ODB_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.odb SPEF_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.spef \
              SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_func.sdc

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/6_final.v $@

$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_SOURCE)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/6_final.spef $@

# The abstract as written has its pins under the blockages: they are opened,
# and the result is held to the pin edges of the interface document.
ABSTRACT_DIR := $(HANDOFF)/abstract

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_SOURCE)/6_final.gds flow/handoff.tcl scripts/abstract_lef.py \
                          scripts/check_abstract_lef.py doc/interface.rst
	mkdir -p $(ABSTRACT_DIR)
	$(HANDOFF_RUN) LIBS="$(call corner_libs,SS)" LEF_OUT=$(CURDIR)/$(ABSTRACT_DIR)/written.lef \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/lef.log 2>&1 || { tail $(HANDOFF)/lef.log; exit 1; }
	python3 scripts/abstract_lef.py $(ABSTRACT_DIR)/written.lef --output $@
	python3 scripts/check_abstract_lef.py $@ > $(ABSTRACT_DIR)/check.rpt || { cat $(ABSTRACT_DIR)/check.rpt; exit 1; }
	tail -n 1 $(ABSTRACT_DIR)/check.rpt

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_SOURCE)/6_final.gds flow/handoff.tcl $(SDC_ALL)
	mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) LIBS="$(call corner_libs,$*)" LIB_NAME=$(DESIGN)_$* LIB_OUT=$(CURDIR)/$@ \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/lib_$*.log 2>&1 || { tail $(HANDOFF)/lib_$*.log; exit 1; }

$(HANDOFF_SDC): $(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_SOURCE)/6_final.gds $(SDC_ALL) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	ODB_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.odb SPEF_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.spef \
	  SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_$(call handoff_mode,$*).sdc \
	  LIBS="$(call corner_libs,$(call handoff_corner,$*))" SDC_OUT=$(CURDIR)/$@ \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/sdc_$*.log 2>&1 || { tail $(HANDOFF)/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# Each model in a top of its own against the block's timing of the same
# layout, on boundary arcs at every corner of a model
COMPARED_CORNERS := $(MODEL_CORNERS)
MODEL_CHECK_DIR  := $(HANDOFF)/model_check

$(MODEL_CHECK_DIR)/wrapper.v: $(HANDOFF_SOURCE)/6_final.gds scripts/model_compare.py
	mkdir -p $(MODEL_CHECK_DIR)
	python3 scripts/model_compare.py wrapper $(HANDOFF_SOURCE)/6_final.v --top $(DESIGN) --name $(DESIGN)_wrapper --output $@

$(MODEL_CHECK_DIR)/block_%.arcs: $(HANDOFF_SOURCE)/6_final.gds $(SDC_ALL) scripts/model_arcs.tcl
	mkdir -p $(MODEL_CHECK_DIR)
	$(HANDOFF_RUN) SIDE=block LIBS="$(call corner_libs,$*)" ARCS_FILE=$(CURDIR)/$@ \
	  $(PNR_RUN) scripts/model_arcs.tcl > $(MODEL_CHECK_DIR)/block_$*.log 2>&1 || { tail $(MODEL_CHECK_DIR)/block_$*.log; exit 1; }

$(MODEL_CHECK_DIR)/model_%.arcs: $(HANDOFF)/$(DESIGN)_%.lib $(MODEL_CHECK_DIR)/block_%.arcs $(MODEL_CHECK_DIR)/wrapper.v
	SIDE=model LIBS=$(CURDIR)/$< WRAPPER_FILE=$(CURDIR)/$(MODEL_CHECK_DIR)/wrapper.v WRAPPER_TOP=$(DESIGN)_wrapper \
	  LOADS_FILE=$(CURDIR)/$(MODEL_CHECK_DIR)/block_$*.arcs ARCS_FILE=$(CURDIR)/$@ \
	  $(PNR_RUN) scripts/model_arcs.tcl > $(MODEL_CHECK_DIR)/model_$*.log 2>&1 || { tail $(MODEL_CHECK_DIR)/model_$*.log; exit 1; }

MODEL_ARCS := $(foreach corner,$(COMPARED_CORNERS),$(MODEL_CHECK_DIR)/block_$(corner).arcs $(MODEL_CHECK_DIR)/model_$(corner).arcs)

$(HANDOFF)/$(DESIGN)_model_check.rpt: $(MODEL_ARCS)
	python3 scripts/model_compare.py compare $(MODEL_CHECK_DIR) --corners $(COMPARED_CORNERS) --report $@

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# The worst setup and hold slack at every port of the final layout, under the
# project's constraints of each mode and under those handed off for that mode
# and corner, at every corner; the two must agree. A file is named by mode
# and corner.
CONSTRAINT_CHECK_DIR := $(HANDOFF)/constraint_check

$(CONSTRAINT_CHECK_DIR)/own_%.slacks: $(HANDOFF_SOURCE)/6_final.gds $(SDC_ALL) scripts/port_slacks.tcl
	mkdir -p $(CONSTRAINT_CHECK_DIR)
	ODB_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.odb SPEF_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.spef \
	  SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_$(call handoff_mode,$*).sdc \
	  LIBS="$(call corner_libs,$(call handoff_corner,$*))" SLACKS_FILE=$(CURDIR)/$@ \
	  $(PNR_RUN) scripts/port_slacks.tcl > $(CONSTRAINT_CHECK_DIR)/own_$*.log 2>&1 \
	  || { tail $(CONSTRAINT_CHECK_DIR)/own_$*.log; exit 1; }

$(CONSTRAINT_CHECK_DIR)/handoff_%.slacks: $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF)/$(DESIGN)_%.sdc scripts/port_slacks.tcl
	mkdir -p $(CONSTRAINT_CHECK_DIR)
	ODB_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.odb SPEF_FILE=$(CURDIR)/$(HANDOFF_SOURCE)/6_final.spef \
	  SDC_FILE=$(CURDIR)/$(HANDOFF)/$(DESIGN)_$*.sdc \
	  LIBS="$(call corner_libs,$(call handoff_corner,$*))" SLACKS_FILE=$(CURDIR)/$@ \
	  $(PNR_RUN) scripts/port_slacks.tcl > $(CONSTRAINT_CHECK_DIR)/handoff_$*.log 2>&1 \
	  || { tail $(CONSTRAINT_CHECK_DIR)/handoff_$*.log; exit 1; }

CONSTRAINT_SLACKS := $(foreach pair,$(HANDOFF_PAIRS), \
                       $(CONSTRAINT_CHECK_DIR)/own_$(pair).slacks $(CONSTRAINT_CHECK_DIR)/handoff_$(pair).slacks)

$(HANDOFF)/$(DESIGN)_constraint_check.rpt: $(CONSTRAINT_SLACKS) scripts/constraint_compare.py
	python3 scripts/constraint_compare.py $(CONSTRAINT_CHECK_DIR) --modes $(CHECK_MODES) \
	  --corners $(MODEL_CORNERS) --report $@ > /dev/null || { cat $@; exit 1; }
	tail -n 1 $@

# ----------------------------------------------------------------------------
# Scan enable at the clock gates
# ----------------------------------------------------------------------------

# Both modes hold scan_en constant, so this times its change at every clock
# gate's test enable under the functional constraints with the case analysis
# lifted, at SS and at FF, one timing run a corner. Every gate must take the
# change within one shift period less the margin, and hold must not be
# negative. The margin is the rest of the 5,000 ps that the shift
# constraints give the tester at every input, since the run counts only the
# functional 452 ps. The database and parasitics default to those beside
# CHECK_DEF, so the check follows the other own checks to another layout.
SCAN_ENABLE_DIR       ?= $(CHECKS_DIR)/scan_enable
SCAN_ENABLE_ODB       ?= $(basename $(CHECK_DEF)).odb
SCAN_ENABLE_SPEF      ?= $(basename $(CHECK_DEF)).spef
SCAN_ENABLE_CORNERS   := SS FF
SCAN_ENABLE_PERIOD_PS := 10000
SCAN_ENABLE_MARGIN_PS := 4548

SCAN_ENABLE_REPORTS = $(SCAN_ENABLE_CORNERS:%=$(SCAN_ENABLE_DIR)/%.rpt)

.PHONY: $(SCAN_ENABLE_CORNERS:%=scan-enable-%) scan-enable-test

scan-enable-timing: $(SCAN_ENABLE_CORNERS:%=scan-enable-%)
	python3 scripts/scan_enable_check.py $(SCAN_ENABLE_REPORTS) \
	  --period-ps $(SCAN_ENABLE_PERIOD_PS) --margin-ps $(SCAN_ENABLE_MARGIN_PS)

# A stale report must not pass, so each run starts without one.
$(SCAN_ENABLE_CORNERS:%=scan-enable-%): scan-enable-%:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@rm -f $(SCAN_ENABLE_DIR)/$*.rpt
	@echo "scan enable timing: $* on $(SCAN_ENABLE_ODB)"
	@ODB_FILE=$(abspath $(SCAN_ENABLE_ODB)) SPEF_FILE=$(abspath $(SCAN_ENABLE_SPEF)) \
	  SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_func.sdc LIBS="$(call corner_libs,$*)" \
	  GATE_CELLS='ICG*' TEST_ENABLE_PIN=SE REPORT_FILE=$(abspath $(SCAN_ENABLE_DIR))/$*.rpt \
	  $(PNR_RUN) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE_DIR)/$*.log 2>&1 \
	  || { tail -n 5 $(SCAN_ENABLE_DIR)/$*.log; echo "scan enable $*: FAIL, the timing run did not finish"; exit 1; }

# The judge on a made-up report and spoiled copies of it, then on the
# reports of the last scan-enable-timing, with its bound and a tighter one
scan-enable-test:
	SCAN_ENABLE_DIR=$(abspath $(SCAN_ENABLE_DIR)) SCAN_ENABLE_PERIOD_PS=$(SCAN_ENABLE_PERIOD_PS) \
	  SCAN_ENABLE_MARGIN_PS=$(SCAN_ENABLE_MARGIN_PS) python3 -m unittest discover -s tests/scan_enable -v

# ----------------------------------------------------------------------------
# Gray-bus report
# ----------------------------------------------------------------------------

# The own check's sessions, one for each mode and corner, two at a time on
# two threads each, gathered into one table a bus. The sessions write into
# the gray_bus folder below CHECKS_DIR.
GRAY_BUS_DIR := $(HANDOFF)/gray_bus

$(HANDOFF)/$(DESIGN)_gray_bus.rpt: $(HANDOFF_SOURCE)/6_final.def scripts/gray_bus.tcl scripts/gray_bus_report.py
	$(MAKE) --no-print-directory -j 2 -f tools/checks.mk $(CHECK_PAIRS:%=gray-bus-%) \
	  CHECKS_DIR=$(HANDOFF) CHECK_DEF=$(HANDOFF_SOURCE)/6_final.def CHECK_THREADS=2
	python3 scripts/gray_bus_report.py $(GRAY_BUS_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	  --design $(DESIGN) --output $@

# ----------------------------------------------------------------------------
# Latency sweep report
# ----------------------------------------------------------------------------

# The sweep runs again on every call, since it reads the RTL, the bench and
# the final netlist.
$(HANDOFF)/$(DESIGN)_latency_sweep.rpt: $(SWEEP_REPORT)
	mkdir -p $(HANDOFF)
	cp $< $@

# ----------------------------------------------------------------------------
# Tests of the hand-off checks
# ----------------------------------------------------------------------------

# The abstract check on made-up abstracts and on the built one, the model
# comparison on spoiled copies of the built SS model, and the constraint
# comparison on spoiled copies of the built shift constraints and slacks
.PHONY: handoff-test

handoff-test:
	HANDOFF_DIR=$(CURDIR)/$(HANDOFF) LAYOUT_RUN="$(PNR_RUN)" SS_LIBS="$(call corner_libs,SS)" \
	  python3 -m unittest discover -s tests/handoff -p "test_*.py" -v

# ============================================================================
# Reports
# ============================================================================

report-place: $(REPORTS)/place_timing.txt

$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb flow/report_timing.tcl
	ODB_FILE=$(CURDIR)/$< SDC_FILE=$(CURDIR)/$(RESULTS)/3_place.sdc REPORT_FILE=$(CURDIR)/$@ \
	  LIBS="$(CELL_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/report_timing.tcl > $(LOGS)/place_timing.log 2>&1 || { tail $(LOGS)/place_timing.log; exit 1; }
	grep -E "^(wns|tns|worst|failing)" $@

picture: $(REPORTS)/place.png

$(REPORTS)/place.png: $(RESULTS)/3_place.def flow/picture.tcl
	DEF_FILE=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

$(REPORTS)/route.png: $(RESULTS)/6_final.def flow/picture.tcl
	DEF_FILE=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 || { tail $(LOGS)/route_picture.log; exit 1; }

# The final layout with every spare cell and its tie cell marked
$(REPORTS)/spares.png: $(RESULTS)/6_final.def flow/picture_marked.tcl
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_c/ {print $$2}' \
	  $< > $(REPORTS)/spare_cells.txt
	@test -s $(REPORTS)/spare_cells.txt || { echo "spares.png: $< holds no spare cell"; exit 1; }
	DEF_FILE=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ CELLS_FILE=$(CURDIR)/$(REPORTS)/spare_cells.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture_marked.tcl > $(LOGS)/spares_picture.log 2>&1 || { tail $(LOGS)/spares_picture.log; exit 1; }

check-floorplan: $(RESULTS)/3_place.def
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py $< --config flow/config.mk

# The sign-off command, then the project's own checks of what it does not
# measure and the scan enable check, then the worst paths of its timing
# reports. Every part runs, and any failure fails the target. The whole run
# takes about 36 GB at four jobs.
SIGNOFF_JOBS := 4

# $(call signoff_all,folder,flags)
define signoff_all
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(1) $(2) || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) own-checks reset-test || status=1; \
	$(MAKE) --no-print-directory scan-enable-timing || status=1; \
	python3 scripts/worst_paths.py $(1)/timing/func/SS/setup.rpt > $(1)/worst_setup.txt || status=1; \
	python3 scripts/worst_paths.py $(1)/timing/*/FF/hold.rpt > $(1)/worst_hold.txt || status=1; \
	cat $(1)/worst_setup.txt $(1)/worst_hold.txt; \
	exit $$status
endef

# Release 1.5's final DEF and netlist, as make rebuilds them, against the
# release run 41's
.PHONY: release-1.5-check

release-1.5-check: $(RESULTS)/6_final.def
	sha256sum --check runs/r41_release.sha256

# The final layout's sign-off and own checks. Every part runs, and any
# failure fails the target.
signoff: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/3_place.def
	status=0; \
	$(MAKE) --no-print-directory release-1.5-check || status=1; \
	( $(call signoff_all,build/signoff/$(DESIGN)) ) || status=1; \
	exit $$status

# The release bars leave nothing open, and the release starts from a clean
# checkout with every view built.
release: all
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory release-1.5-check || status=1; \
	( $(call signoff_all,build/signoff/release,--release) ) || status=1; \
	exit $$status

# ============================================================================
# Latency sweep
# ============================================================================

# Releases over lane skew, lane phases, resets and programmed latencies, on
# the RTL and the final netlist, each with the synchronizer model off and on.
# It takes about 30 minutes on four cores and stays out of CI. A case with a
# latency difference, or a run that fails, fails the target and leaves the
# report in place.
sweep: $(SWEEP_REPORT)

# ============================================================================
# Cases and saturation flags
# ============================================================================

# The committed cases against those that the reference model writes, each
# case folder in full
CASES_DIR := build/cases

.PHONY: cases-check

cases-check:
	rm -rf $(CASES_DIR)
	mkdir -p $(CASES_DIR)
	python3 model/gen_cases.py --out $(CASES_DIR)/cases > $(CASES_DIR)/cases.log
	status=0; \
	for case in $(CASES_DIR)/cases/*/; do \
	  diff -r $$case tests/cases/$$(basename $$case) > /dev/null || { echo "case $$(basename $$case) differs"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "cases: $$(ls $(CASES_DIR)/cases | wc -l) cases as committed"

# The SATURATION flags of the bench's runs whose cases clip, checked in
# absolute core cycles against the interface document, and the same monitor
# on faulty copies of the RTL, each of which it must fail. The bench's own
# checks of the flags fail on faulty copies too.
.PHONY: saturation-timing saturation-timing-faults saturation-faults

saturation-timing:
	bash tests/saturation/timing.sh

saturation-timing-faults:
	bash tests/saturation/timing_fault.sh

saturation-faults:
	bash tests/saturation/fault.sh

# The combiner's flags proved by k-induction over unconstrained inputs, STOP
# included, and the same proof on faulty copies, each of which it must fail
.PHONY: saturation-stop-proof

saturation-stop-proof:
	bash tests/saturation/stop_proof.sh
	bash tests/saturation/stop_proof_fault.sh

# ============================================================================
# Continuous integration
# ============================================================================

# Through global placement with the chains stitched: the constraints must
# time every endpoint and match every object they name, the macros must be
# placed legally, and every supply pin must reach the grid.
ci-flow: $(RESULTS)/3_3_place_gp.def
	ODB_FILE=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb SDC_FILE=$(CURDIR)/$(SDC) \
	  LIBS="$(CELL_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/check_layout.tcl > $(LOGS)/check_layout.log 2>&1; \
	  status=$$?; grep -E "^(check|FAIL)" $(LOGS)/check_layout.log; exit $$status

# The sign-off tool's early checks on the same layout: the constraints of
# every mode, exceptions that match no path, and taps
ci-early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/$(DESIGN).toml --early $<

# The stitched netlist after global placement against the RTL, in two
# proofs: the synthesized netlist against the RTL, guided by the synthesis
# stages, then the placed netlist against the synthesized one, register by
# register. Both run with scan shift off and without the scan outputs. The
# second may leave only the spare flops unpaired, since they have no
# counterpart in the synthesized netlist.
EQUIV_DIR  := $(BUILD)/equiv
EQUIV_LIBS  = $(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))

ci-equiv: $(RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/reference $(EQUIV_DIR)/rtl/netlist $(EQUIV_DIR)/layout/golden $(EQUIV_DIR)/layout/netlist
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/rtl/stages
	cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(EQUIV_DIR)/rtl/reference/
	ODB_FILE=$(CURDIR)/$(RESULTS)/1_synth.odb VERILOG_FILE=$(CURDIR)/$(EQUIV_DIR)/rtl/netlist/netlist.v \
	  $(PNR_RUN) flow/export_netlist.tcl > $(LOGS)/export_synth_netlist.log 2>&1
	cp $(EQUIV_DIR)/rtl/netlist/netlist.v $(EQUIV_DIR)/layout/golden/golden.v
	ODB_FILE=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb VERILOG_FILE=$(CURDIR)/$(EQUIV_DIR)/layout/netlist/netlist.v \
	  $(PNR_RUN) flow/export_netlist.tcl > $(LOGS)/export_place_netlist.log 2>&1
	$(call prove,$(EQUIV_DIR)/rtl,equiv_rtl.yaml,$(CLOCKS),$(EQUIV_LIBS))
	$(call prove,$(EQUIV_DIR)/layout,equiv_layout.yaml,$(CLOCKS),$(EQUIV_LIBS))
	$(call unpaired,$(EQUIV_DIR)/layout,flow/spares.txt)

# The landing check. The function checks come first, then the placed design
# is held to the floorplan targets, proved equal to the RTL, and its
# constraints judged early in every mode.
SIGNOFF_CORES := 8

# Co-simulations of the gated units against release 1.0, each with a run
# that must fail on a one-line fault
GATING_UNITS := mac engine nco context

gating-test: $(addprefix gating-,$(GATING_UNITS))

gating-%:
	bash tests/gating/$*/run.sh
	bash tests/gating/$*/fault.sh

# The slave, the bridge and the register file against a model of the
# context manager's commit count
.PHONY: control-test

control-test:
	bash tests/control/run.sh 1 2 3 4 5

# Every variable and function is defined in one make file only, since make
# keeps the last definition that it reads.
make-names:
	python3 scripts/make_names.py Makefile
	python3 -m unittest discover -s tests/make_names -v
	python3 -m unittest discover -s tests/power -v
	python3 -m unittest discover -s tests/scan_enable -p "test_judge.py" -v
	python3 -m unittest discover -s tests/spares -v
	python3 -m unittest discover -s tests/equiv -v

ci: make-names
	$(MAKE) --no-print-directory -j 4 gating-test
	$(MAKE) --no-print-directory control-test
	$(MAKE) --no-print-directory rearm-test
	$(MAKE) --no-print-directory engine-test
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci-function
	$(MAKE) --no-print-directory cases-check saturation-timing saturation-stop-proof
	python3 tests/model/test_model.py
	$(MAKE) --no-print-directory reset-test
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory ci-flow
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py $(RESULTS)/3_place.def --config flow/config.mk
	FLOW_HOME=$(FLOW_HOME) python3 tests/floorplan/run_test.py $(RESULTS)/3_place.def --config flow/config.mk
	$(MAKE) --no-print-directory spare-cells CHECK_DEF=$(RESULTS)/3_place.def
	$(MAKE) --no-print-directory ci-equiv
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci-early

clean:
	rm -rf $(BUILD)
