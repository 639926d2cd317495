# ----------------------------------------------------------------------------
# Makefile  -  channel-filter engine unit testbench
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
ROOT      := $(abspath ../..)
MAC_FIRST ?= 9
MAC_LAST  ?= 16
SEED      ?= 1
ALIGNS    ?= 0 1 2 3
THREADS   ?= 2
VERILATOR ?= verilator

BUILD     := $(ROOT)/build/engine/mac$(MAC_FIRST)-$(MAC_LAST)
BINARY    := $(BUILD)/Vtb_engine
SOURCES   := $(addprefix $(ROOT)/,$(shell cat files.f))

VERILATOR_FLAGS := --binary --timing -j $(THREADS) --top-module tb_engine --timescale 1ps/1ps \
                   -GMAC_FIRST=$(MAC_FIRST) -GMAC_LAST=$(MAC_LAST) \
                   -Wno-fatal -Wno-lint -Wno-style \
                   --Mdir $(BUILD) -o Vtb_engine

.PHONY: run build clean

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

build: $(BINARY)

$(BINARY): $(SOURCES) files.f Makefile
	mkdir -p $(BUILD)
	cd $(ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) -f tests/engine/files.f

clean:
	rm -rf $(ROOT)/build/engine
