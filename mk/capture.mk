# ----------------------------------------------------------------------------
# capture.mk : register port read capture window check
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

VERILATOR           ?= verilator
CAPTURE_DESIGN_FILE ?= designs/trs_top.json
CAPTURE_RTL         ?= rtl
CAPTURE_DIR         ?= $(BUILD)/capture_window
CAPTURE_OUT         ?= $(CAPTURE_DIR)/rtl
CAPTURE_CHECKER     ?= tb/trs_tb_capture_window.sv
CAPTURE_TESTS       ?= csr_core_reset,csr_read_capture
CAPTURE_SECONDS     ?= 300

# The testbench's initial processes become about 9 MB of C++ coroutines,
# which take over four minutes to compile at -O1, so the model is compiled
# at -O0. The run then takes about 35 s instead of 5 s.
CAPTURE_OPT         ?= -O0

# $(call design_value,EXPRESSION) prints one entry of the design file
design_value = $(shell python3 -c 'import json; design = json.load(open("$(CAPTURE_DESIGN_FILE)")); value = $(1); print(*value) if isinstance(value, list) else print(value)')

# The bench's own file lists, with the RTL taken from CAPTURE_RTL
CAPTURE_DESIGN    = $(patsubst rtl/%,$(CAPTURE_RTL)/%,$(call design_value,design["files"]))
CAPTURE_MODELS    = $(wildcard $(patsubst %,$(CAPTURE_RTL)/macros/%.sv,$(call design_value,design["macros"])))
CAPTURE_BENCH     = $(call design_value,design["bench"]["files"])
CAPTURE_TOP       = $(call design_value,design["bench"]["top"])
CAPTURE_TIMESCALE = $(call design_value,design["bench"]["timescale"])
CAPTURE_PERIOD_NS = $(call design_value,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"))

# Compile options as sign-off's bench builds them
CAPTURE_FLAGS = --timing --timescale $(CAPTURE_TIMESCALE) \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module $(CAPTURE_TOP) -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -Itb -I$(CAPTURE_RTL) -I.

.PHONY: capture-window test-capture-window

# ============================================================================
# Capture window
# ============================================================================

# The checker binds into trs_csr_port, which sign-off's bench may not do, so
# it runs here on the same bench. A pass needs the bench's PASS line and the
# checker's note that it saw read_hold loads and read captures.
capture-window:
	@for tool in $(VERILATOR) python3 prlimit timeout; do \
	    command -v $$tool > /dev/null || { echo "$@: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@[ -n "$(strip $(CAPTURE_DESIGN))" ] && [ -n "$(strip $(CAPTURE_BENCH))" ] && [ -n "$(CAPTURE_PERIOD_NS)" ] || { \
	    echo "$@: FAIL, no file lists or core_clk period read from $(CAPTURE_DESIGN_FILE)"; exit 1; }
	@rm -rf $(CAPTURE_OUT)
	@mkdir -p $(CAPTURE_OUT)

	@echo "$@: Verilator on the RTL of $(CAPTURE_RTL) with the bench of $(CAPTURE_DESIGN_FILE) and $(CAPTURE_CHECKER)"
	@nice $(VERILATOR) $(CAPTURE_FLAGS) --Mdir $(CAPTURE_OUT)/obj \
	    $(CAPTURE_MODELS) $(CAPTURE_DESIGN) $(CAPTURE_BENCH) $(CAPTURE_CHECKER) > $(CAPTURE_OUT)/build.log 2>&1 || { \
	    grep -m 20 '%Error' $(CAPTURE_OUT)/build.log || tail -20 $(CAPTURE_OUT)/build.log; \
	    echo "$@: FAIL, Verilator could not read the bench"; exit 1; }
	@nice make -s -C $(CAPTURE_OUT)/obj -f Vbench.mk -j $(THREADS) OPT_FAST=$(CAPTURE_OPT) OPT_GLOBAL=-O1 OBJCACHE= \
	    > $(CAPTURE_OUT)/compile.log 2>&1 || { \
	    tail -20 $(CAPTURE_OUT)/compile.log; echo "$@: FAIL, the bench did not compile"; exit 1; }

	@echo "$@: +test=$(CAPTURE_TESTS) at $(CAPTURE_PERIOD_NS) ns"
	@timeout $(CAPTURE_SECONDS) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
	    $(CAPTURE_OUT)/obj/bench +verilator+seed+1 +test=$(CAPTURE_TESTS) +period_ns=$(CAPTURE_PERIOD_NS) \
	    > $(CAPTURE_OUT)/run.log 2>&1; \
	status=$$?; \
	grep -E '^BENCH|^note: capture window: [0-9]' $(CAPTURE_OUT)/run.log | head -12; \
	[ $$status -eq 0 ] || { echo "$@: FAIL, the bench stopped with status $$status"; exit 1; }; \
	grep -qx 'BENCH PASS' $(CAPTURE_OUT)/run.log || { \
	    echo "$@: FAIL, no BENCH PASS line, see $(CAPTURE_OUT)/run.log"; exit 1; }; \
	grep -q '^note: capture window: [1-9][0-9]* read captures, [1-9][0-9]* read_hold loads, 0 inside' $(CAPTURE_OUT)/run.log || { \
	    echo "$@: FAIL, the checker gave no note of the loads and captures that it saw"; exit 1; }
	@echo "$@: PASS, no read_hold load within one core_clk period of a read capture"

# ============================================================================
# Tests
# ============================================================================

# The check must fail on the port before its core reset mend, in which the
# core repeats a read after a core reset and reloads read_hold while csr_clk
# captures it.
CAPTURE_CASE    ?= tests/cases/csr_port_reload.sv
CAPTURE_FAULT   := $(CAPTURE_DIR)/reload_rtl
CAPTURE_MESSAGE := capture window: read_hold loaded at .* inside one core_clk period

test-capture-window:
	@rm -rf $(CAPTURE_FAULT) $(CAPTURE_DIR)/reload $(CAPTURE_DIR)/reload.log
	@mkdir -p $(CAPTURE_FAULT)
	@cp -r rtl/. $(CAPTURE_FAULT)
	@cp $(CAPTURE_CASE) $(CAPTURE_FAULT)/trs_csr_port.sv
	@if $(MAKE) --no-print-directory capture-window CAPTURE_RTL=$(CAPTURE_FAULT) CAPTURE_OUT=$(CAPTURE_DIR)/reload \
	    > $(CAPTURE_DIR)/reload.log 2>&1; then \
	    echo "$@: FAIL, the check passed on the port of $(CAPTURE_CASE)"; exit 1; \
	fi
	@grep -q "^BENCH FAIL .*$(CAPTURE_MESSAGE)" $(CAPTURE_DIR)/reload/run.log || { \
	    echo "$@: FAIL, expected a load of read_hold inside the window, got:"; cat $(CAPTURE_DIR)/reload.log; exit 1; }
	@echo "$@: PASS, the check failed on the port of $(CAPTURE_CASE):"
	@grep -m 1 "^BENCH FAIL .*$(CAPTURE_MESSAGE)" $(CAPTURE_DIR)/reload/run.log
	@grep '^note: capture window: [0-9]' $(CAPTURE_DIR)/reload/run.log

test: capture-window test-capture-window
