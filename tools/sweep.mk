# ----------------------------------------------------------------------------
# sweep.mk  -  latency sweep of the top testbench in Verilator
# ----------------------------------------------------------------------------

SWEEP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SWEEP_DIR     ?= $(SWEEP_ROOT)/build/sweep
SWEEP_CASES   ?= $(SWEEP_ROOT)/tests/cases/sweep/cases.txt
SWEEP_NETLIST ?= $(SWEEP_ROOT)/build/flow/results/asap7/delavan_duc/base/6_final.v
SWEEP_REPORT  := $(SWEEP_DIR)/latency_sweep.rpt
SWEEP_JOBS    ?= 4
SWEEP_PERIOD  := 0.904

SWEEP_PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: sweep-force

# ============================================================================
# Sources
# ============================================================================

# The design file names the RTL and the bench.
SWEEP_DESIGN ?= $(SWEEP_ROOT)/design.json
SWEEP_RTL    := $(addprefix $(SWEEP_ROOT)/,$(shell python3 -c "import json; \
                  print(' '.join(json.load(open('$(SWEEP_DESIGN)'))['files']))"))
SWEEP_MODELS := $(wildcard $(SWEEP_ROOT)/macros/*.sv)
SWEEP_BENCH  := $(addprefix $(SWEEP_ROOT)/,$(shell python3 -c "import json; \
                  print(' '.join(json.load(open('$(SWEEP_DESIGN)'))['bench']['files']))"))
SWEEP_JITTER := $(dir $(lastword $(SWEEP_BENCH)))duc_sync_jitter.sv
SWEEP_ICG    := $(SWEEP_ROOT)/tests/cells/ICGx1_ASAP7_75t_R.sv

SWEEP_CASE_NAMES := $(shell awk '!/^\#/ && NF == 7 {print $$1}' $(SWEEP_CASES))

# Slow-corner cells of the three thresholds, for the netlist's cell models
SWEEP_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
                    $(SWEEP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SWEEP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SWEEP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(SWEEP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(SWEEP_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# 79 synchronizer bits and 5 reset synchronizers
SWEEP_STAGE1_FLOPS := 84

# ============================================================================
# Netlist views
# ============================================================================

# Zero-delay cell models from Liberty. The model copy has every first-stage
# flop, found by name, under a wrapper that feeds its D pin through the
# synchronizer model.
$(SWEEP_DIR)/views/cells.sv: $(SWEEP_NETLIST) $(SWEEP_ROOT)/tests/scan_shift/cell_models.py
	@mkdir -p $(@D)
	python3 $(SWEEP_ROOT)/tests/scan_shift/cell_models.py $(addprefix --lib ,$(SWEEP_CELL_LIBS)) \
	  --netlist $(SWEEP_NETLIST) --register-delay 0 --output $@

$(SWEEP_DIR)/views/wrapped.v $(SWEEP_DIR)/views/wrappers.sv &: $(SWEEP_NETLIST) $(SWEEP_ROOT)/tests/sweep/jitter_netlist.py
	@mkdir -p $(@D)
	python3 $(SWEEP_ROOT)/tests/sweep/jitter_netlist.py $(SWEEP_NETLIST) --expect $(SWEEP_STAGE1_FLOPS) \
	  --output $(SWEEP_DIR)/views/wrapped.v --wrappers $(SWEEP_DIR)/views/wrappers.sv

# ============================================================================
# Builds
# ============================================================================

# Three binaries: the RTL with the synchronizer model and without, and the
# final netlist with its first stages wrapped. The netlist's model-off runs
# take +sync_jitter=0, which holds every wrapper's D at the cell's own input,
# so one netlist build serves both. The RTL builds go two at a time with two
# jobs each, and the netlist build alone with four. With -O1 the netlist
# builds in about 11 minutes, and a case runs in 7 to 40 seconds.
SWEEP_BUILDS := rtl rtl_jitter netlist

SWEEP_BUILD_JOBS_rtl        := 2
SWEEP_BUILD_JOBS_rtl_jitter := 2
SWEEP_BUILD_JOBS_netlist    := 4

SWEEP_FILES_rtl        := $(SWEEP_RTL) $(SWEEP_MODELS) $(SWEEP_ICG) $(SWEEP_BENCH)
SWEEP_FILES_rtl_jitter := $(SWEEP_RTL) $(SWEEP_MODELS) $(SWEEP_ICG) $(SWEEP_JITTER) $(SWEEP_BENCH)
SWEEP_FILES_netlist    := $(SWEEP_DIR)/views/cells.sv $(SWEEP_DIR)/views/wrappers.sv $(SWEEP_MODELS) \
                          $(SWEEP_JITTER) $(SWEEP_DIR)/views/wrapped.v $(SWEEP_BENCH)

SWEEP_DEFINES_rtl_jitter := +define+DUC_SYNC_JITTER

# $(call sweep_build,build)
define sweep_build
$(SWEEP_DIR)/build_$(1)/obj/Vdelavan_duc_tb: $(SWEEP_FILES_$(1))
	@mkdir -p $(SWEEP_DIR)/build_$(1)
	@echo "sweep: building $(1)"
	@/usr/bin/time -f "%e s" -o $(SWEEP_DIR)/build_$(1)/build.time \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module delavan_duc_tb --build-jobs $(SWEEP_BUILD_JOBS_$(1)) -MAKEFLAGS "OPT_FAST=-O1" \
	  -Mdir $(SWEEP_DIR)/build_$(1)/obj $(SWEEP_DEFINES_$(1)) $(SWEEP_FILES_$(1)) \
	  > $(SWEEP_DIR)/build_$(1)/build.log 2>&1 || { tail -n 40 $(SWEEP_DIR)/build_$(1)/build.log; exit 1; }
endef

$(foreach build,$(SWEEP_BUILDS),$(eval $(call sweep_build,$(build))))

# ============================================================================
# Runs
# ============================================================================

# The four variants, each a build and its plusargs
SWEEP_VARIANTS := rtl rtl_jitter netlist netlist_jitter

SWEEP_BUILD_rtl            := rtl
SWEEP_BUILD_rtl_jitter     := rtl_jitter
SWEEP_BUILD_netlist        := netlist
SWEEP_BUILD_netlist_jitter := netlist

SWEEP_PLUSARGS_netlist := +sync_jitter=0

# One run a case, from the project root, which the bench reads its vectors
# from. A run that fails still leaves its log for the report.
# $(call sweep_run,variant)
define sweep_run
$(SWEEP_DIR)/$(1)/%.log: $(SWEEP_DIR)/build_$(SWEEP_BUILD_$(1))/obj/Vdelavan_duc_tb $(SWEEP_CASES)
	@mkdir -p $(SWEEP_DIR)/$(1)
	@cd $(SWEEP_ROOT) && $(SWEEP_DIR)/build_$(SWEEP_BUILD_$(1))/obj/Vdelavan_duc_tb +test=sweep \
	  $$$$(awk -v name=$$* '$$$$1 == name {printf "+case=%s +skew_ns=%s +phases=%s +order=%s +reset=%s +latency=%s +seed=%s", \
	    $$$$1, $$$$2, $$$$3, $$$$4, $$$$5, $$$$6, $$$$7}' $(SWEEP_CASES)) \
	  $(SWEEP_PLUSARGS_$(1)) +period_ns=$(SWEEP_PERIOD) > $$@.new 2>&1 || true
	@mv $$@.new $$@
endef

$(foreach variant,$(SWEEP_VARIANTS),$(eval $(call sweep_run,$(variant))))

sweep_logs = $(foreach variant,$(1),$(SWEEP_CASE_NAMES:%=$(SWEEP_DIR)/$(variant)/%.log))

.PHONY: sweep-build-rtl sweep-build-netlist sweep-runs-rtl sweep-runs-netlist

sweep-build-rtl: $(SWEEP_DIR)/build_rtl/obj/Vdelavan_duc_tb $(SWEEP_DIR)/build_rtl_jitter/obj/Vdelavan_duc_tb
sweep-build-netlist: $(SWEEP_DIR)/build_netlist/obj/Vdelavan_duc_tb
sweep-runs-rtl: $(call sweep_logs,rtl rtl_jitter)
sweep-runs-netlist: $(call sweep_logs,netlist netlist_jitter)

# ============================================================================
# Model test
# ============================================================================

# The synchronizers alone, with the model, without it, and with it held off
# by +sync_jitter=0. Each passes only with the expectation that matches it
# and fails with the other, and one seed gives the same delays twice.
SWEEP_MODEL_DIR := $(SWEEP_DIR)/model_test

.PHONY: sweep-model-test

$(SWEEP_MODEL_DIR)/%/obj/Vtb_sync_jitter: $(SWEEP_ROOT)/rtl/duc_sync.sv $(SWEEP_ROOT)/rtl/duc_reset_sync.sv \
                                          $(SWEEP_JITTER) $(SWEEP_ROOT)/tests/sweep/tb_sync_jitter.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_sync_jitter --build-jobs 2 \
	  -Mdir $(@D) $(if $(filter on,$*),+define+DUC_SYNC_JITTER $(SWEEP_JITTER)) \
	  $(SWEEP_ROOT)/rtl/duc_sync.sv $(SWEEP_ROOT)/rtl/duc_reset_sync.sv $(SWEEP_ROOT)/tests/sweep/tb_sync_jitter.sv \
	  > $(SWEEP_MODEL_DIR)/$*/build.log 2>&1 || { tail -n 20 $(SWEEP_MODEL_DIR)/$*/build.log; exit 1; }

sweep-model-test: $(SWEEP_MODEL_DIR)/on/obj/Vtb_sync_jitter $(SWEEP_MODEL_DIR)/off/obj/Vtb_sync_jitter
	@cd $(SWEEP_MODEL_DIR) && status=0; \
	for run in "on +model +seed=5:PASS" "on +model +seed=5:PASS" "on +model +seed=6:PASS" "off:PASS" \
	           "on +sync_jitter=0:PASS" "off +model:FAIL" "on +seed=5:FAIL"; do \
	  args=$${run%:*}; want=$${run#*:}; build=$${args%% *}; plusargs=$${args#$$build}; \
	  ./$$build/obj/Vtb_sync_jitter $$plusargs > run.log 2>&1; \
	  line=$$(grep "^sync jitter" run.log | tr '\n' ' '); \
	  if grep -qx "sync jitter: $$want" run.log; then verdict=ok; else verdict=WRONG; status=1; fi; \
	  echo "$$args: expected $$want, $$verdict: $$line"; \
	  echo "$$args $$line" >> runs.txt; \
	done; \
	if [ "$$(sed -n 1p runs.txt)" != "$$(sed -n 2p runs.txt)" ]; then echo "seed 5 gave other delays in a second run"; status=1; fi; \
	rm -f runs.txt; \
	[ $$status -eq 0 ] && echo "sweep model test: pass" || { echo "sweep model test: FAIL"; exit 1; }

# ============================================================================
# Report
# ============================================================================

# The RTL and then the netlist: builds two at a time, then runs SWEEP_JOBS at
# a time, whatever -j the caller gave. The report is written again from
# every log, with the time of each part, and its last line is the verdict.
SWEEP_MAKE = $(MAKE) --no-print-directory -f $(SWEEP_ROOT)/tools/sweep.mk

.PRECIOUS: $(SWEEP_REPORT)

$(SWEEP_REPORT): sweep-force
	@mkdir -p $(SWEEP_DIR)
	@status=0; notes=""; \
	for part in rtl netlist; do \
	  start=$$(date +%s); \
	  { $(SWEEP_MAKE) -j 2 sweep-build-$$part && $(SWEEP_MAKE) -j $(SWEEP_JOBS) sweep-runs-$$part; } || status=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "sweep: $$part built and run in $$seconds s"; \
	  notes="$$notes --note $$part=$$seconds"; \
	done; \
	python3 $(SWEEP_ROOT)/tests/sweep/sweep_report.py $(SWEEP_CASES) $$notes \
	  $(foreach variant,$(SWEEP_VARIANTS),--variant $(variant)=$(SWEEP_DIR)/$(variant)) --output $@ \
	  && [ $$status -eq 0 ]

sweep-force:
