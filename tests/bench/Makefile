# ----------------------------------------------------------------------------
# Makefile  -  Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD   ?= $(ROOT)/build/tb2
THREADS := 2
PERIOD  := 0.904

RTL     := $(ROOT)/rtl/duc_pkg.sv $(filter-out %/duc_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MODELS  := $(wildcard $(ROOT)/macros/*.sv) $(ROOT)/tests/cells/ICGx1_ASAP7_75t_R.sv
BENCH   := $(wildcard $(ROOT)/tb/duc_tb_*.sv) $(ROOT)/tb/delavan_duc_tb.sv
BINARY  := $(BUILD)/obj/Vdelavan_duc_tb

TESTS   := workload mixed reprime errors markers symbols latency resets settle swap registers bridge

.PHONY: all build summary $(TESTS)

all: $(TESTS)
	@$(MAKE) --no-print-directory -f $(lastword $(MAKEFILE_LIST)) summary

build: $(BINARY)

$(BINARY): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module delavan_duc_tb --build-jobs $(THREADS) -Mdir $(BUILD)/obj \
	  $(RTL) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; false)

# Each run starts from the project root, with +period_ns last as at sign-off
$(TESTS): $(BINARY)
	cd $(ROOT) && /usr/bin/time -f "%e s" -o $(BUILD)/$@.time \
	  $(BINARY) +test=$@ +period_ns=$(PERIOD) > $(BUILD)/$@.log 2>&1 || true

summary:
	@for test in $(TESTS); do \
	  printf "%-10s %-12s %s\n" $$test "$$(grep -v '^- ' $(BUILD)/$$test.log 2>/dev/null | tail -n 1)" \
	    "$$(cat $(BUILD)/$$test.time 2>/dev/null | tail -n 1)"; \
	done
