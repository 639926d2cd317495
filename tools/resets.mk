# ----------------------------------------------------------------------------
# resets.mk  -  reset test in poppy and Verilator
# ----------------------------------------------------------------------------

RESETS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RESETS_BUILD   ?= $(RESETS_ROOT)/build/resets
RESETS_RTL     ?= $(RESETS_ROOT)/rtl
RESETS_SEEDS   ?= 1 2 3
RESETS_THREADS ?= 2

.PHONY: reset-test reset-test-verilator

# ============================================================================
# Sources
# ============================================================================

# RTL in the order of design.json, taken from RESETS_RTL so that a changed
# copy can be run the same way
RESETS_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('$(RESETS_ROOT)/design.json'))['files']))")
RESETS_FILES  := $(patsubst rtl/%,$(RESETS_RTL)/%,$(RESETS_DESIGN)) \
                 $(wildcard $(RESETS_ROOT)/macros/*.sv) \
                 $(RESETS_ROOT)/tests/cells/ICGx1_ASAP7_75t_R.sv \
                 $(RESETS_ROOT)/tests/resets/tb_resets.sv

# ============================================================================
# poppy, random start state
# ============================================================================

# Every register and macro word of delavan_duc starts from the seed's random
# state, and $poppy_redraw draws a new one before each reset that is tested
# alone. The redraw keeps the run at the simulator's plain pace.
RESETS_POPPY = poppy sim $(RESETS_FILES) --top tb_resets --threads $(RESETS_THREADS) \
                 --build-threads $(RESETS_THREADS) --two-state-module delavan_duc \
                 '+define+REDRAW_STATE=$$poppy_redraw'

reset-test:
	@mkdir -p $(RESETS_BUILD)
	@passed=0; failed=0; \
	for seed in $(RESETS_SEEDS); do \
	  log=$(RESETS_BUILD)/poppy_seed$$seed.log; \
	  if $(RESETS_POPPY) --seed $$seed --two-state=random:$$seed +seed=$$seed > $$log 2>&1 \
	     && tail -n 1 $$log | grep -qx PASS; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "== seed $$seed: $$verdict ($$log)"; \
	  grep -E "^case |^  FAIL" $$log | head -n 60; \
	done; \
	echo "reset-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Verilator
# ============================================================================

# Verilator draws one random state for the whole model at time 0, the bench
# included, and cannot draw again, so each reset tested alone starts from the
# state that the case before it left.
RESETS_VERILATOR_BIN := $(RESETS_BUILD)/verilator/Vtb_resets

$(RESETS_VERILATOR_BIN): $(RESETS_FILES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j $(RESETS_THREADS) --top-module tb_resets \
	  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1" --Mdir $(dir $@) -o Vtb_resets $(RESETS_FILES) \
	  > $(dir $@)build.log 2>&1 || { tail -n 40 $(dir $@)build.log; exit 1; }

reset-test-verilator: $(RESETS_VERILATOR_BIN)
	@passed=0; failed=0; \
	for seed in $(RESETS_SEEDS); do \
	  log=$(RESETS_BUILD)/verilator_seed$$seed.log; \
	  if $(RESETS_VERILATOR_BIN) +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed > $$log 2>&1 \
	     && grep -qx PASS $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  echo "== seed $$seed: $$verdict ($$log)"; \
	  grep -E "^case |^  FAIL" $$log | head -n 60; \
	done; \
	echo "reset-test-verilator: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
