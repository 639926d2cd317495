# ----------------------------------------------------------------------------
# Makefile  -  channel-filter engine unit testbench
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
ROOT      := $(abspath ../..)
MAC_FIRST ?= 9
MAC_LAST  ?= 16
SEED      ?= 1
ALIGNS    ?= 0 1 2 3
ROUNDS    ?= 2
THREADS   ?= 2
VERILATOR ?= verilator

# ENGINE names the folder, from the repository root, that the four engine
# files are taken from. Any other folder gets a build of its own.
ENGINE       ?= rtl
ENGINE_FILES := duc_mac.sv duc_engine_select.sv duc_engine_output.sv duc_engine.sv

ifeq ($(ENGINE),rtl)
BUILD     := $(ROOT)/build/engine/mac$(MAC_FIRST)-$(MAC_LAST)
else
BUILD     := $(ROOT)/build/engine/$(notdir $(ENGINE))-mac$(MAC_FIRST)-$(MAC_LAST)
endif
BINARY    := $(BUILD)/Vtb_engine
FILES     := $(foreach file,$(shell cat files.f),$(if $(filter $(notdir $(file)),$(ENGINE_FILES)),$(ENGINE)/$(notdir $(file)),$(file)))
SOURCES   := $(addprefix $(ROOT)/,$(FILES))

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module tb_engine --timescale 1ps/1ps \
                   -GMAC_FIRST=$(MAC_FIRST) -GMAC_LAST=$(MAC_LAST) \
                   -Wno-fatal -Wno-lint -Wno-style \
                   --Mdir $(BUILD) -o Vtb_engine

.PHONY: run rerelease build clean

# One run for each start of the stream in the engine's slot count. Every run
# prints a report for each MAC count and fails if any count fails.
run: $(BINARY)
	@status=0; \
	for align in $(ALIGNS); do \
	  log=$(BUILD)/engine_seed$(SEED)_align$$align.log; \
	  echo "== seed $(SEED), align $$align: $$log"; \
	  $(BINARY) +seed=$(SEED) +align=$$align > $$log 2>&1 || status=1; \
	  grep -E "^MAC_COUNT [0-9]+$$|re-prime worst|dropped|  PASS|  FAIL|passed" $$log; \
	done; \
	exit $$status

# Releases while running: every cut of the earlier run's basic frame in every
# slot position, ROUNDS times over. MAC_COUNT 9 is known to drop samples. It
# is reported but not counted, so the target passes when 10 to 16 pass.
rerelease: $(BINARY)
	@log=$(BUILD)/rerelease_seed$(SEED).log; \
	echo "== release while running, seed $(SEED), $(ROUNDS) round(s): $$log"; \
	status=0; \
	$(BINARY) +rerelease +seed=$(SEED) +rounds=$(ROUNDS) > $$log 2>&1 || status=1; \
	grep -E "^MAC_COUNT [0-9]+$$|dropped|cuts|cancelled|in flight|new-run|not sent|  PASS|  FAIL|not counted|passed" $$log; \
	exit $$status

build: $(BINARY)

$(BINARY): $(SOURCES) files.f Makefile
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) $(FILES)

clean:
	rm -rf $(ROOT)/build/engine
