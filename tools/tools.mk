# ----------------------------------------------------------------------------
# tools.mk  -  synthesis, layout and equivalence tools of the flow
# ----------------------------------------------------------------------------

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE   := $(shell command -v laypnr)
EQUIV_EXE := $(shell command -v eqcheck)

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | tail -1; laypnr -version 2>&1 | tail -1; eqcheck --version 2>&1 | tail -1)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

# Units that the file list leaves out are looked up here.
SYNTH_RTL ?= rtl

# $(call synthesize,top,files,sdc,out_dir,report_dir[,settings])
define synthesize
	mkdir -p $(4) $(5)
	rm -rf $(4)/stages
	cd $(CURDIR) && $(6) SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	  SYNTH_OUT_DIR=$(4) SYNTH_REPORT_DIR=$(5) SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_RTL_DIR=$(CURDIR)/$(SYNTH_RTL) SYNTH_SDC_HELPERS=$(SIGNOFF_HOME) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(5)/synth.log
endef

# Reference of the RTL for the equivalence check, without the scan outputs
# that only the stitched chains drive
# $(call reference,top,files,out_file)
define reference
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) -y $(CURDIR)/rtl +libext+.sv \
	  --remove-port scan_out --findings $(3).findings -o $(3) $(2)
endef

# ============================================================================
# Layout
# ============================================================================

# The ORFS makefile with the layout tool in OpenROAD's place. The tree step
# sources the tool's own settings from TOOL_CTS_TCL.
TOOL_HOOKS     := $(TOOLS_DIR)/cts.tcl
ORFS_TOOL_ARGS := OPENROAD_EXE=$(PNR_EXE) TOOL_CTS_TCL=$(TOOLS_DIR)/cts.tcl

PNR_RUN := $(PNR_EXE) -exit -no_init -threads $(THREADS)

# ============================================================================
# Equivalence
# ============================================================================

# A job runs in the real folder, not through the build link, with its inputs
# one folder below; eqcheck refuses both. Only exit status 0 passes.
# $(call prove,job_dir,template,clocks,libs)
define prove
	sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@CLOCKS@|$(3)|g" -e "s|@LIBS@|$(4)|g" \
	  -e "s|@THREADS@|$(THREADS)|g" $(TOOLS_DIR)/$(2) > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -E "Verdict|PASS|FAIL" equiv.log | tail -3; exit $$status
endef

# The paired proof counts its unpaired registers without naming them. They
# must be exactly the plan's spare flops on the layout side and none on the
# golden side, or a register that reaches no compare point would pass.
# $(call unpaired,job_dir,plan)
define unpaired
	python3 $(TOOLS_DIR)/equiv_unpaired.py $(1) --plan $(2)
endef
