# =============================================================================
# tbtop.mk : top-level Verilator testbench
# =============================================================================

TBTOP_DIR     ?= $(BUILD)/tbtop
TBTOP_SOURCES ?= $(shell find rtl -name '*.v' | sort)
TBTOP_CI      := smoke exceptions bad_fcs domain_resets core_reset bucket_readback \
                 error_latency frag_errors port_sets verdicts
TBTOP_CASES   ?= $(foreach name,$(TBTOP_CI),tests/cases/$(name).vec)
TBTOP_BIN     := $(TBTOP_DIR)/obj/Vrelay_top
TBTOP_CPP     := tb/top/tb_top.cpp tb/top/tb_models.cpp
TBTOP_PROBES  := tb/top/probes.vlt
TBTOP_OPT     := OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1

.PHONY: tb-top tb-top-build tb-top-full
TEST_TARGETS += tb-top
FULL_TARGETS += tb-top-full

# Each case runs in its own process. A unit's own simulation checks print
# ERROR lines, which fail the run too.
tb-top: tb-top-build
	@rm -f $(TBTOP_DIR)/case_*.log
	@status=0; pids=; \
	for vec in $(TBTOP_CASES); do \
	    $(TBTOP_BIN) $$vec > $(TBTOP_DIR)/case_$$(basename $$vec .vec).log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for vec in $(TBTOP_CASES); do cat $(TBTOP_DIR)/case_$$(basename $$vec .vec).log; done > $(TBTOP_DIR)/run.log; \
	cat $(TBTOP_DIR)/run.log; \
	[ $$status = 0 ] && [ $$(grep -c '^case .*: [1-9][0-9]* passed, 0 failed$$' $(TBTOP_DIR)/run.log) = $(words $(TBTOP_CASES)) ] && \
	    ! grep -q 'ERROR' $(TBTOP_DIR)/run.log

tb-top-full: tb-top-build
	$(TBTOP_BIN) $(sort $(wildcard tests/cases/*.vec)) > $(TBTOP_DIR)/full.log 2>&1; status=$$?; \
	    cat $(TBTOP_DIR)/full.log; [ $$status = 0 ] && ! grep -q 'ERROR' $(TBTOP_DIR)/full.log

# Build against the RTL; there is no fallback when relay_top is missing
tb-top-build:
	@grep -lq '^[[:space:]]*module[[:space:]]\+relay_top\b' $(TBTOP_SOURCES) /dev/null || \
	    { echo "tb-top: no module relay_top in the RTL sources, cannot build the testbench"; exit 1; }
	@mkdir -p $(TBTOP_DIR)
	verilator --cc --exe --build --timing --pins-inout-enables --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --top-module relay_top \
	    -Irtl/include -Irtl/generated -CFLAGS -I$(CURDIR)/tb/top \
	    -MAKEFLAGS "$(TBTOP_OPT)" --build-jobs 2 -Mdir $(TBTOP_DIR)/obj \
	    $(TBTOP_PROBES) $(TBTOP_SOURCES) $(abspath $(TBTOP_CPP)) > $(TBTOP_DIR)/build.log 2>&1 \
	    || { tail -40 $(TBTOP_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Mailbox, flash updater and fragment tracker cases, and the flash model
# -----------------------------------------------------------------------------
TBTOP_UNIT_CASES := $(foreach name,mailbox flash_update frag_tracker,tests/cases/$(name).vec)
FLASH_MODEL_BIN  := $(TBTOP_DIR)/flash_model

.PHONY: tb-top-units tb-flash-model

tb-top-units: tb-top-build
	$(TBTOP_BIN) $(TBTOP_UNIT_CASES) > $(TBTOP_DIR)/units.log 2>&1; status=$$?; \
	    cat $(TBTOP_DIR)/units.log; [ $$status = 0 ] && ! grep -q 'ERROR' $(TBTOP_DIR)/units.log

# The self-test plants a READ at 166 MHz, which the model must report
tb-flash-model:
	@mkdir -p $(TBTOP_DIR)
	$(CXX) -std=c++17 -O1 -Wall -Itb/top -o $(FLASH_MODEL_BIN) tb/top/tb_flash_model.cpp tb/top/tb_models.cpp
	$(FLASH_MODEL_BIN)

# -----------------------------------------------------------------------------
# Line-rate and latency runs, outside CI
# -----------------------------------------------------------------------------
# The line-rate cases are too large to commit, so they are generated here.
LINE_RATE_DIR   ?= $(BUILD)/line_rate
LINE_RATE_CASES := $(LINE_RATE_DIR)/line_rate_up.vec $(LINE_RATE_DIR)/line_rate_down.vec \
                   $(LINE_RATE_DIR)/line_rate_runt.vec tests/cases/latency.vec

.PHONY: line-rate
line-rate: tb-top-build
	@rm -rf $(LINE_RATE_DIR) && mkdir -p $(LINE_RATE_DIR)
	$(PYTHON) tools/gen_cases.py --line-rate $(LINE_RATE_DIR)
	@status=0; pids=; \
	for vec in $(LINE_RATE_CASES); do \
	    $(TBTOP_BIN) --rates $$vec > $(LINE_RATE_DIR)/$$(basename $$vec .vec).log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for vec in $(LINE_RATE_CASES); do cat $(LINE_RATE_DIR)/$$(basename $$vec .vec).log; done \
	    > $(LINE_RATE_DIR)/run.log; \
	cat $(LINE_RATE_DIR)/run.log; \
	[ $$status = 0 ] && [ $$(grep -c '^case .*: [1-9][0-9]* passed, 0 failed$$' $(LINE_RATE_DIR)/run.log) = 4 ]

# Stage split of case latency, from probes in relay_core, outside CI
LATENCY_DIR := $(BUILD)/latency

.PHONY: latency-stages
latency-stages: tb-top-build
	@mkdir -p $(LATENCY_DIR)
	$(TBTOP_BIN) --stages $(LATENCY_DIR)/stages.txt tests/cases/latency.vec > $(LATENCY_DIR)/case.log 2>&1; \
	    status=$$?; tail -6 $(LATENCY_DIR)/case.log; \
	    $(PYTHON) tools/latency_stages.py $(LATENCY_DIR)/stages.txt > $(LATENCY_DIR)/stages.log; \
	    split=$$?; cat $(LATENCY_DIR)/stages.log; [ $$split = 0 ] && [ $$status = 0 ]
