# ----------------------------------------------------------------------------
# benches.mk  -  engine bench and re-release run in poppy
# ----------------------------------------------------------------------------

BENCHES_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCHES_BUILD   ?= $(BENCHES_ROOT)/build/benches
BENCHES_THREADS ?= 2

BENCHES_POPPY = poppy sim --threads $(BENCHES_THREADS) --build-threads $(BENCHES_THREADS)

.PHONY: engine-test rearm-test

# ============================================================================
# Engine unit testbench, release while running
# ============================================================================

# MAC_COUNT 9 to 16 side by side on the current engine, where 10 to 16 must
# pass, then MAC_COUNT 10 on release 1.4's engine, which must drop samples
ENGINE_SOURCES := $(addprefix $(BENCHES_ROOT)/,$(shell cat $(BENCHES_ROOT)/tests/engine/files.f))

engine-test:
	@mkdir -p $(BENCHES_BUILD)
	@echo "engine bench: MAC_COUNT 9 to 16, release while running, log $(BENCHES_BUILD)/engine.log"
	@cd $(BENCHES_ROOT) && $(BENCHES_POPPY) --timescale 1ps/1ps $(ENGINE_SOURCES) --top tb_engine \
	  -GMAC_FIRST=9 -GMAC_LAST=16 +rerelease +seed=1 +rounds=2 > $(BENCHES_BUILD)/engine.log 2>&1; \
	status=$$?; \
	grep -E "^MAC_COUNT [0-9]+$$|dropped|cuts|cancelled|in flight|new-run|not sent|  PASS|  FAIL|not counted|passed" \
	  $(BENCHES_BUILD)/engine.log; \
	if [ $$status -ne 0 ] || ! grep -qE "^[0-9]+ passed, 0 failed$$" $(BENCHES_BUILD)/engine.log; then \
	  echo "FAIL: engine bench, exit status $$status, see $(BENCHES_BUILD)/engine.log"; exit 1; \
	fi
	bash $(BENCHES_ROOT)/tests/engine/before.sh prepare
	cd $(BENCHES_ROOT) && $(BENCHES_POPPY) --timescale 1ps/1ps -f build/engine/release14/files.f --top tb_engine \
	  -GMAC_FIRST=10 -GMAC_LAST=10 +rerelease +seed=1 +rounds=2 > $(BENCHES_BUILD)/engine_before.log 2>&1; \
	bash $(BENCHES_ROOT)/tests/engine/before.sh judge $(BENCHES_BUILD)/engine_before.log $$?

# ============================================================================
# Re-release run on the patched top bench
# ============================================================================

# From the project root, as the sign-off runs the bench
rearm-test:
	@mkdir -p $(BENCHES_BUILD)
	bash $(BENCHES_ROOT)/tests/rearm/run.sh prepare
	cd $(BENCHES_ROOT) && $(BENCHES_POPPY) --timescale 1ns/1ps -f build/rearm/current/files.f \
	  --top delavan_duc_tb +test=rearm +period_ns=0.904 > $(BENCHES_BUILD)/rearm.log 2>&1; \
	bash $(BENCHES_ROOT)/tests/rearm/run.sh judge $(BENCHES_BUILD)/rearm.log $$?
	bash $(BENCHES_ROOT)/tests/rearm/run.sh --before prepare
	cd $(BENCHES_ROOT) && $(BENCHES_POPPY) --timescale 1ns/1ps -f build/rearm/before/files.f \
	  --top delavan_duc_tb +test=rearm +period_ns=0.904 > $(BENCHES_BUILD)/rearm_before.log 2>&1; \
	bash $(BENCHES_ROOT)/tests/rearm/run.sh --before judge $(BENCHES_BUILD)/rearm_before.log $$?
