# ----------------------------------------------------------------------------
# Makefile : build of the ray traversal scheduler
# ----------------------------------------------------------------------------

SHELL := /bin/bash

# ============================================================================
# Settings
# ============================================================================

THREADS      ?= 4

# Placement, the tree and routing repeat exactly only at a fixed thread count,
# so each level runs them at its own pinned count whatever THREADS says.
FLOW_THREADS_trs_slice ?= 8
FLOW_THREADS_trs_top   ?= 6
FLOW_THREADS            = $(FLOW_THREADS_$(LEVEL))
LEVEL        ?= trs_slice

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
KIT_DIR      ?= $(BUILD)/kit
ABC_DELAY    ?= 700

YOSYS        ?= yosys
OPENROAD     ?= openroad
STA          ?= sta
TCLSH        ?= tclsh

# Yosys's ABC hangs with a long TMPDIR or a dumb terminal.
export TMPDIR := /tmp
export TERM   := xterm
export THREADS PLATFORM_DIR KIT_DIR ABC_DELAY

RTL_SOURCES  := rtl/trs_pkg.sv $(filter-out rtl/trs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_INPUTS   := scripts/derive_grade.tcl $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*.lib*))

.PHONY: all kit synth synth-slice synth-top synth-timing test-grade clean-kit help
all: synth-slice synth-top

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs only when the hash of its inputs and settings differs from the
# hash in its stamp, so touching a file without changing it rebuilds nothing.
# $(call stamped,NAME,STAMP,INPUT_FILES,SETTINGS,COMMAND)
define stamped
	@mkdir -p $(dir $(2))
	@hash=$$( { echo "$(4)"; cat $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(2) ] && [ "$$(cat $(2))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(2); \
	    echo "$(1): running"; \
	    ( $(5) ) && echo "$$hash" > $(2); \
	fi
	@test -f $(2) || { echo "$(1): failed"; exit 1; }
endef

# ============================================================================
# Kit
# ============================================================================

kit:
	$(call stamped,kit,$(KIT_DIR)/kit.stamp,$(KIT_INPUTS),$(PLATFORM_DIR),\
	    $(TCLSH) scripts/derive_grade.tcl -platform $(PLATFORM_DIR) -out $(KIT_DIR) > $(KIT_DIR)/derive_grade.log 2>&1 || { tail -5 $(KIT_DIR)/derive_grade.log; false; })

clean-kit:
	rm -rf $(KIT_DIR)

# ============================================================================
# Synthesis
# ============================================================================

# Each level hashes only the RTL files that its design file lists, and the
# list itself, so that a change of the testbench's settings there leaves it.
SYNTH_SOURCES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/$(LEVEL).json)
SYNTH_INPUTS  = flow/synth.tcl $(SYNTH_SOURCES) $(KIT_DIR)/kit.stamp

synth: kit
	$(call stamped,synth $(LEVEL),$(BUILD)/$(LEVEL)/1_synth.stamp,$(SYNTH_INPUTS),$(LEVEL) $(ABC_DELAY) $(SYNTH_SOURCES),\
	    LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/$(LEVEL) $(YOSYS) -q -c flow/synth.tcl -l $(BUILD)/$(LEVEL)/1_synth.log > /dev/null)
	@sed -n '/^Summary/,$$p' $(BUILD)/$(LEVEL)/1_synth.stat

synth-slice:
	$(MAKE) --no-print-directory synth LEVEL=trs_slice

synth-top:
	$(MAKE) --no-print-directory synth LEVEL=trs_top

# Ideal-clock timing of the netlist at SS_aged, before any placement
synth-timing: synth
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD)/$(LEVEL) $(STA) -no_splash -exit flow/synth_timing.tcl \
	    > $(BUILD)/$(LEVEL)/1_synth.timing.log 2>&1 || { tail -20 $(BUILD)/$(LEVEL)/1_synth.timing.log; false; }
	@sed -n '/^Summary/,/^Worst paths/p' $(BUILD)/$(LEVEL)/1_synth.timing | sed '$$d'

# ============================================================================
# Tests
# ============================================================================

# The kit derivation must stop on a Liberty table that it cannot read.
GRADE_CASE    ?= tests/cases/grade_bad_values.lib
GRADE_MESSAGE ?= unreadable entry '24.77.82'

test-grade:
	@mkdir -p $(BUILD)/test-grade
	@if $(TCLSH) scripts/derive_grade.tcl -out $(BUILD)/test-grade $(GRADE_CASE) > $(BUILD)/test-grade/derive_grade.log 2>&1; then \
	    echo "test-grade: FAIL, $(GRADE_CASE) was accepted"; exit 1; \
	fi
	@grep -qF "$(GRADE_MESSAGE)" $(BUILD)/test-grade/derive_grade.log || { \
	    echo "test-grade: FAIL, expected '$(GRADE_MESSAGE)', got:"; cat $(BUILD)/test-grade/derive_grade.log; exit 1; }
	@echo "test-grade: PASS, $(GRADE_CASE) stopped the script with '$(GRADE_MESSAGE)'"

# ============================================================================
# Fragments of the later stages
# ============================================================================

include $(sort $(wildcard mk/*.mk))

help:
	@echo "make kit | synth-slice | synth-top | synth LEVEL=... | synth-timing LEVEL=... | test-grade"
