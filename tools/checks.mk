# ----------------------------------------------------------------------------
# checks.mk  -  own checks beside sign-off, and their simulations
# ----------------------------------------------------------------------------

CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))

# Standalone use (make -f tools/checks.mk TARGET) gets the top makefile's
# settings from these defaults.
DESIGN       ?= delavan_duc
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESULTS      ?= build/flow/results/asap7/$(DESIGN)/base

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 2

# Layout under check and the netlists simulated
CHECK_DEF           ?= $(RESULTS)/6_final.def
CHECK_SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
STITCHED_NETLIST    ?= $(CHECKS_DIR)/netlist/$(DESIGN).v

CHECK_MODES   ?= func shift
CHECK_CORNERS ?= SS FF TT
SCAN_CHAINS   := 22

CHECK_RTL ?= $(if $(RTL_FILES),$(RTL_FILES),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"))

OWN_CHECKS := clock-check gray-bus slvt-share floorplan-targets placed-cells spare-cells fourstate scan-shift

.PHONY: own-checks own-checks-test $(OWN_CHECKS) fourstate-rtl fourstate-netlists checks-force

# ============================================================================
# Views
# ============================================================================

CHECK_MACROS  := fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
CHECK_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells of the three thresholds at a corner (SS, FF or TT), then the macros,
# which have one typical view for every corner
# $(call check_cell_libs,corner)
check_cell_libs = $(foreach vt,LVT RVT SLVT, \
                    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
check_libs = $(call check_cell_libs,$(1)) $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)

# Extracted parasitics beside the DEF, one file a corner or one for all
# $(call check_spef,corner)
check_spef = $(firstword $(wildcard $(basename $(CHECK_DEF))_$(1).spef $(basename $(CHECK_DEF)).spef))

# ============================================================================
# Timing checks
# ============================================================================

CHECK_PAIRS = $(foreach mode,$(CHECK_MODES),$(addprefix $(mode)-,$(CHECK_CORNERS)))
check_pair_mode   = $(firstword $(subst -, ,$(1)))
check_pair_corner = $(lastword $(subst -, ,$(1)))

# One OpenROAD session for each mode and corner; its exit status is kept, so
# that every pair runs and is reported.
# $(call sta_check,script,pair,folder)
define sta_check
	@mkdir -p $(3)
	@rm -f $(3)/$(2).rpt $(3)/$(2).status
	@echo "$(notdir $(1)): $(call check_pair_mode,$(2)) at $(call check_pair_corner,$(2))"
	@DEF_FILE=$(abspath $(CHECK_DEF)) SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_$(call check_pair_mode,$(2)).sdc \
	  MODE=$(call check_pair_mode,$(2)) CORNER=$(call check_pair_corner,$(2)) LEFS="$(CHECK_LEFS)" \
	  LIBS="$(strip $(call check_libs,$(call check_pair_corner,$(2))))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPEF_FILE="$(call check_spef,$(call check_pair_corner,$(2)))" REPORT_FILE=$(abspath $(3))/$(2).rpt \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) $(1) > $(3)/$(2).log 2>&1; \
	  echo $$? > $(3)/$(2).status
endef

# Joins the reports of every pair. A pair passes only with exit status 0 and
# a last line that says pass.
# $(call gather,title,folder,report)
define gather
	@status=0; : > $(3); \
	for pair in $(CHECK_PAIRS); do \
	  mode=$${pair%-*}; corner=$${pair#*-}; \
	  if [ ! -s $(2)/$$pair.rpt ] || [ ! -s $(2)/$$pair.status ]; then \
	    echo "$(1) $$mode $$corner: no report"; tail -n 5 $(2)/$$pair.log 2>/dev/null; status=1; continue; \
	  fi; \
	  cat $(2)/$$pair.rpt >> $(3); echo >> $(3); \
	  tail -n 1 $(2)/$$pair.rpt; \
	  if [ "$$(cat $(2)/$$pair.status)" != 0 ] || \
	     ! tail -n 1 $(2)/$$pair.rpt | grep -qx "$(1) $$mode $$corner: pass"; then \
	    status=1; \
	  fi; \
	done; \
	echo "$(1): $(3)"; exit $$status
endef

.PHONY: $(CHECK_PAIRS:%=clock-check-%) $(CHECK_PAIRS:%=gray-bus-%)

$(CHECK_PAIRS:%=clock-check-%): clock-check-%:
	$(call sta_check,scripts/check_clocks.tcl,$*,$(CHECKS_DIR)/clocks)

clock-check: $(CHECK_PAIRS:%=clock-check-%)
	$(call gather,clock check,$(CHECKS_DIR)/clocks,$(CHECKS_DIR)/clock_check.rpt)

$(CHECK_PAIRS:%=gray-bus-%): gray-bus-%:
	$(call sta_check,scripts/gray_bus.tcl,$*,$(CHECKS_DIR)/gray_bus)

gray-bus: $(CHECK_PAIRS:%=gray-bus-%)
	$(call gather,gray bus check,$(CHECKS_DIR)/gray_bus,$(CHECKS_DIR)/gray_bus.rpt)

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_DEF)

# Utilization, outline, keep-outs, pins, chains and layers of the placed
# design, which fix the outline at freeze
floorplan-targets: $(RESULTS)/3_place.def
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py $(RESULTS)/3_place.def --config flow/config.mk

placed-cells:
	python3 scripts/check_size.py $(CHECK_DEF)

# Counts, ties and reach of the spare cells against the spare-cell plan
spare-cells:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_spares.py $(CHECK_DEF) --plan flow/spares.txt

# ============================================================================
# Simulations
# ============================================================================

CHECK_SIM     = poppy sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_SIM_NET = $(CHECK_SIM) -nospecify --timescale 1ps/1ps

# Models of the cells of the given netlists, from their Liberty functions
# $(call cell_models,netlist_options,output)
define cell_models
	python3 tests/scan_shift/cell_models.py $(addprefix --lib ,$(call check_cell_libs,SS)) $(1) --output $(2)
endef

# The netlist of the layout, with the chains as stitched
$(CHECKS_DIR)/netlist/$(DESIGN).v: checks-force
	@test -f $(CHECK_DEF) || { echo "no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(@D)
	@DEF_FILE=$(abspath $(CHECK_DEF)) VERILOG_FILE=$(abspath $@) LEFS="$(CHECK_LEFS)" \
	  openroad -no_splash -exit -threads $(CHECK_THREADS) tests/scan_shift/write_netlist.tcl \
	  > $(@D)/write_netlist.log 2>&1 || { tail -n 5 $(@D)/write_netlist.log; rm -f $@; exit 1; }

checks-force:

# ----------------------------------------------------------------------------
# Four states after reset
# ----------------------------------------------------------------------------

FOURSTATE_DIR = $(CHECKS_DIR)/fourstate

# $(call fourstate_run,name,simulator,files)
define fourstate_run
	$(2) --top tb_fourstate --cache $(FOURSTATE_DIR)/cache_$(1) $(3) tests/fourstate/tb_fourstate.sv \
	  > $(FOURSTATE_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(X at|fourstate)" $(FOURSTATE_DIR)/$(1).log | sed "s/^/$(1): /"; \
	  [ $$status -eq 0 ] && grep -qx "fourstate: PASS" $(FOURSTATE_DIR)/$(1).log
endef

# The netlists run also where the RTL has failed.
fourstate:
	@status=0; \
	for part in fourstate-rtl fourstate-netlists; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || status=1; \
	done; \
	exit $$status

fourstate-rtl:
	@mkdir -p $(FOURSTATE_DIR)
	@$(call fourstate_run,rtl,$(CHECK_SIM),$(CHECK_RTL) macros/*.sv tests/cells/ICGx1_ASAP7_75t_R.sv)

# The synthesized and the stitched netlist, each where it exists
fourstate-netlists:
	@mkdir -p $(FOURSTATE_DIR)
	@netlists=""; \
	if [ -f $(CHECK_SYNTH_NETLIST) ]; then netlists="$(CHECK_SYNTH_NETLIST)"; \
	else echo "fourstate: no synthesized netlist $(CHECK_SYNTH_NETLIST), not run"; fi; \
	if [ -f $(CHECK_DEF) ]; then \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(STITCHED_NETLIST) || exit 1; \
	  netlists="$$netlists $(STITCHED_NETLIST)"; \
	else echo "fourstate: no layout $(CHECK_DEF), stitched netlist not run"; fi; \
	[ -n "$$netlists" ] || exit 0; \
	options=""; for netlist in $$netlists; do options="$$options --netlist $$netlist"; done; \
	$(call cell_models,$$options,$(FOURSTATE_DIR)/cells.sv) || exit 1; \
	status=0; \
	if [ -f $(CHECK_SYNTH_NETLIST) ]; then \
	  $(call fourstate_run,synthesized,$(CHECK_SIM_NET),$(FOURSTATE_DIR)/cells.sv macros/*.sv $(CHECK_SYNTH_NETLIST)) || status=1; \
	fi; \
	if [ -f $(CHECK_DEF) ]; then \
	  $(call fourstate_run,stitched,$(CHECK_SIM_NET),$(FOURSTATE_DIR)/cells.sv macros/*.sv $(STITCHED_NETLIST)) || status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR = $(CHECKS_DIR)/scan_shift

# The chains are traced first. A broken chain is still simulated, up to its
# break, so that the simulation shows it too.
scan-shift: $(STITCHED_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@$(call cell_models,--netlist $<,$(SCAN_DIR)/cells.sv) || exit 1; \
	python3 tests/scan_shift/chains.py $< $(addprefix --lib ,$(call check_cell_libs,SS)) \
	  --chains $(SCAN_CHAINS) --table $(SCAN_DIR)/chains.txt --order $(SCAN_DIR)/order.txt \
	  > $(SCAN_DIR)/chains.log 2>&1; traced=$$?; \
	cat $(SCAN_DIR)/chains.log; \
	[ $$traced -le 1 ] || exit 1; \
	$(CHECK_SIM_NET) --top tb_scan_shift --cache $(SCAN_DIR)/cache $(SCAN_DIR)/cells.sv macros/*.sv $< \
	  tests/scan_shift/tb_scan_shift.sv +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	simulated=$$?; \
	grep -E "^( *[0-9]+ |chain|scan shift)" $(SCAN_DIR)/shift.log; \
	[ $$traced -eq 0 ] && [ $$simulated -eq 0 ] && grep -qx "scan shift: PASS" $(SCAN_DIR)/shift.log

# ============================================================================
# All
# ============================================================================

# Every check runs, also after one has failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: pass"

# Each check against an input spoiled on the fly, which it must fail
own-checks-test:
	CHECK_DEF=$(CHECK_DEF) CHECKS_MAKEFILE=$(CHECKS_MAKEFILE) \
	  python3 -m unittest discover -s tests/checks -p "test_*.py" -v
