# ----------------------------------------------------------------------------
# eco.mk  -  metal-only change of release 1.3 on its spares
# ----------------------------------------------------------------------------

# Run from the project's root: make -f eco/release13/eco.mk [eco-signoff]

# The project's make file gives the flow, the libraries and the proof
include Makefile

.DEFAULT_GOAL := eco

ECO_DIR     := eco/release13
ECO_BUILD   := build/eco/release13
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco13

# Release 1.3's commit, whose flow rebuilds its layout exactly
RELEASE_COMMIT := 0078044

.PHONY: eco eco-base eco-proof eco-checks eco-signoff

# ============================================================================
# Release 1.3's layout
# ============================================================================

# Built in a clone at the release's commit, and held to the release run's
# final DEF and netlist, whose sums were committed after the release
$(ECO_BUILD)/6_final.odb:
	rm -rf $(ECO_BUILD)/base
	mkdir -p $(ECO_BUILD)
	git clone --quiet --no-checkout . $(ECO_BUILD)/base
	git -C $(ECO_BUILD)/base checkout --quiet $(RELEASE_COMMIT)
	mkdir -p $(ECO_BUILD)/base/build
	$(MAKE) --no-print-directory -C $(ECO_BUILD)/base gds > $(ECO_BUILD)/base.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/base.log; exit 1; }
	cd $(ECO_BUILD)/base && sha256sum --check $(CURDIR)/runs/r36_release.sha256
	cp $(ECO_BUILD)/base/build/flow/results/asap7/$(DESIGN)/base/6_final.odb \
	   $(ECO_BUILD)/base/build/flow/results/asap7/$(DESIGN)/base/6_final.def \
	   $(ECO_BUILD)/base/build/flow/results/asap7/$(DESIGN)/base/5_route.sdc $(ECO_BUILD)/

eco-base: $(ECO_BUILD)/6_final.odb

# ============================================================================
# Change and final views
# ============================================================================

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
             FLOW_VARIANT=eco13 NUM_CORES=$(THREADS) $(ORFS_TOOL_ARGS)

$(ECO_RESULTS)/6_final.def: $(ECO_BUILD)/6_final.odb $(ECO_DIR)/eco.tcl $(ECO_DIR)/patch.txt
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	BASE_ODB=$(CURDIR)/$(ECO_BUILD)/6_final.odb PATCH_FILE=$(CURDIR)/$(ECO_DIR)/patch.txt \
	  ECO_DIR=$(CURDIR)/$(ECO_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) $(ECO_DIR)/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	grep "^ECO:" $(ECO_BUILD)/eco.log
	grep -q "^ECO: routing round [0-9]* leaves 0 markers" $(ECO_BUILD)/eco.log
	cp $(ECO_BUILD)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_BUILD)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }

# The synthesized netlist of the current RTL is the change's reference, and
# the proof reads it from the flow's first database
eco: $(ECO_RESULTS)/6_final.def $(RESULTS)/2_floorplan.odb

# ============================================================================
# Proof and sign-off
# ============================================================================

# The changed layout's netlist against the synthesis of the current RTL,
# register by register, with scan shift off and without the scan outputs
ECO_EQUIV := $(ECO_BUILD)/equiv
ECO_LIBS   = $(subst $(space),$(comma) ,$(strip $(CELL_LIBS) $(MACRO_LIBS)))

eco-proof: eco
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/golden $(ECO_EQUIV)/netlist
	ODB_FILE=$(CURDIR)/$(RESULTS)/1_synth.odb \
	  VERILOG_FILE=$(CURDIR)/$(ECO_EQUIV)/golden/golden.v \
	  $(PNR_RUN) flow/export_netlist.tcl > $(ECO_BUILD)/export_golden.log 2>&1
	ODB_FILE=$(CURDIR)/$(ECO_RESULTS)/6_final.odb VERILOG_FILE=$(CURDIR)/$(ECO_EQUIV)/netlist/netlist.v \
	  $(PNR_RUN) flow/export_netlist.tcl > $(ECO_BUILD)/export_netlist.log 2>&1
	$(call prove,$(ECO_EQUIV),equiv_layout.yaml,$(CLOCKS),$(ECO_LIBS))

# The project's own checks of the changed layout, each run also after one
# has failed. The spare check is left out, because the used spares drive
# nets, and the floorplan check, because the change has no placement.
ECO_CHECKS := clock-check gray-bus slvt-share placed-cells fourstate scan-shift

eco-checks: eco
	$(MAKE) --no-print-directory -k -f tools/checks.mk $(ECO_CHECKS) \
	  RESULTS=$(ECO_RESULTS) CHECK_SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v CHECKS_DIR=$(ECO_BUILD)/checks

eco-signoff: eco
	signoff run $(ECO_DIR)/delavan_duc_eco.toml -j 4 --out build/signoff/eco13
