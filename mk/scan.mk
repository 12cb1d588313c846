# ----------------------------------------------------------------------------
# scan.mk : scan insertion and the scan shift simulation
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

SCAN_THREADS      ?= 3
SCAN_TIMING_RUNS   = before_func before_shift after_func after_shift
SCAN_SIM_DIR       = $(BUILD)/scan_sim
SCAN_BREAK_CHAIN  ?= 3
SCAN_SIM_LEVELS    = $(if $(filter trs_top,$(LEVEL)),trs_slice trs_top,trs_slice)

# Sign-off shifts the routed netlists, with the tree, hold and repair cells.
# The scan stage's database (4_3_scan) needs only the flow through scan, so
# the broken-chain test uses it unless SCAN_TEST_STAGE says otherwise.
SCAN_SIM_STAGE    ?= 6_final
SCAN_TEST_STAGE   ?= 4_3_scan
SCAN_STAGE_TARGET_4_3_scan = scan
SCAN_STAGE_TARGET_5_1_cts  = cts
SCAN_STAGE_TARGET_5_2_route = route
SCAN_STAGE_TARGET_6_final  = final

.PHONY: scan scan-slice scan-top scan-sim scan-sim-slice scan-sim-top test-scan-sim scan-hops

# ============================================================================
# Scan insertion
# ============================================================================

# Timing of the placed and the scanned database in both modes, one session
# each, runs after the insertion. The top's placement is legalized without
# its padding, so its scan stage legalizes and checks without it too: with
# it, the check found 6 cells closer than the padding.
scan: place
	$(call stamped,scan $(LEVEL),$(PNR_DIR)/4_3_scan.stamp,\
	    $(PNR_INPUTS) flow/scan.tcl $(PNR_DIR)/4_2_place.stamp constraints/$(LEVEL).func.sdc,$(strip $(LEVEL) $(PLACE_ENV_$(LEVEL))),\
	    $(PLACE_ENV_$(LEVEL)) THREADS=$(SCAN_THREADS) $(call run_openroad,flow/scan.tcl,$(PNR_DIR)/4_3_scan.log))
	$(call stamped,scan timing $(LEVEL),$(PNR_DIR)/4_3_scan.timing.stamp,\
	    $(PNR_INPUTS) flow/scan_timing.tcl $(PNR_DIR)/4_3_scan.stamp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc,$(LEVEL),\
	    printf '%s\n' $(SCAN_TIMING_RUNS) | xargs -P $(SCAN_THREADS) -I {} \
	        env LEVEL=$(LEVEL) BUILD_DIR=$(PNR_DIR) THREADS=1 RUN={} \
	        $(OPENROAD) -no_init -log $(PNR_DIR)/4_3_scan.{}.log -exit flow/scan_timing.tcl > /dev/null \
	    || { tail -n 3 $(PNR_DIR)/4_3_scan.*_*.log; false; })
	@sed -n '/^chain/,/^Lockup/p' $(PNR_DIR)/4_3_scan.chains
	@for run in $(SCAN_TIMING_RUNS); do sed -n "/^setup_wns/,/^max_cap/s/^/$$run  /p" $(PNR_DIR)/4_3_scan.$$run.rpt; done

scan-slice:
	$(MAKE) --no-print-directory scan LEVEL=trs_slice

scan-top:
	$(MAKE) --no-print-directory scan LEVEL=trs_top

# ============================================================================
# Scan shift simulation
# ============================================================================

# The top is simulated with its slices' netlists of the same stage linked in.
# A stage after the scan stage must keep its chains, which scan_shift.sh
# traces again through the hold and repair cells.
# $(call scan_stage_build,STAGE)
scan_stage_build = for level in $(SCAN_SIM_LEVELS); do \
        $(MAKE) --no-print-directory $(or $(SCAN_STAGE_TARGET_$(1)),$(error no make target writes $(1).odb)) LEVEL=$$level || exit 1; \
    done

scan-sim:
	@$(call scan_stage_build,$(SCAN_SIM_STAGE))
	THREADS=$(SCAN_THREADS) scripts/scan_shift.sh -level $(LEVEL) -stage $(SCAN_SIM_STAGE) -build $(BUILD) \
	    -out $(SCAN_SIM_DIR)/$(LEVEL)_$(SCAN_SIM_STAGE)

scan-sim-slice:
	$(MAKE) --no-print-directory scan-sim LEVEL=trs_slice

scan-sim-top:
	$(MAKE) --no-print-directory scan-sim LEVEL=trs_top

# The simulation must fail on a copy of the netlist in which one flop of
# chain $(SCAN_BREAK_CHAIN) takes its scan input from a constant, and only on
# that chain. The trace must reject a chain list in which the first two flops
# of chain 0 are exchanged.
SCAN_ORDER_MESSAGE ?= 'chain 0 position 1: flop .* in the scan stage, flop .* now'

test-scan-sim:
	@$(call scan_stage_build,$(SCAN_TEST_STAGE))
	@log=$(SCAN_SIM_DIR)/$(LEVEL)_broken.log; \
	if THREADS=$(SCAN_THREADS) scripts/scan_shift.sh -level $(LEVEL) -stage $(SCAN_TEST_STAGE) -build $(BUILD) \
	    -out $(SCAN_SIM_DIR)/$(LEVEL)_broken -break $(SCAN_BREAK_CHAIN) > $$log 2>&1; then \
	    echo "test-scan-sim: FAIL, the simulation passed with chain $(SCAN_BREAK_CHAIN) broken"; exit 1; \
	fi; \
	grep -q "^scan-sim: chain $(SCAN_BREAK_CHAIN) broken" $$log || { \
	    echo "test-scan-sim: FAIL, the chain was not broken:"; tail -5 $$log; exit 1; }; \
	grep -q "^SCAN chain $(SCAN_BREAK_CHAIN): length .*, [1-9][0-9]* mismatches" $$log || { \
	    echo "test-scan-sim: FAIL, no mismatch on chain $(SCAN_BREAK_CHAIN):"; tail -5 $$log; exit 1; }; \
	grep -q "^SCAN SHIFT FAILED: 1 of" $$log || { \
	    echo "test-scan-sim: FAIL, other chains failed too:"; grep "^SCAN" $$log; exit 1; }; \
	echo "test-scan-sim: PASS, the simulation failed on the broken chain alone:"; \
	grep -E "^scan-sim: chain|^SCAN chain $(SCAN_BREAK_CHAIN):|^SCAN SHIFT" $$log
	@mkdir -p $(SCAN_SIM_DIR)/$(LEVEL)_order
	@dir=$(SCAN_SIM_DIR)/$(LEVEL)_order; \
	awk -F'\t' -v OFS='\t' 'NR == FNR { if ($$1 == 0 && ($$2 == 1 || $$2 == 2)) name[$$2] = $$4; next } \
	    $$1 == 0 && $$2 == 1 { $$4 = name[2] } $$1 == 0 && $$2 == 2 { $$4 = name[1] } { print }' \
	    $(PNR_DIR)/4_3_scan.chain_list $(PNR_DIR)/4_3_scan.chain_list > $$dir/exchanged.chain_list; \
	if DB=$(PNR_DIR)/$(SCAN_TEST_STAGE).odb CHAIN_LIST=$$dir/exchanged.chain_list OUT=$$dir/traced.chain_list \
	    $(OPENROAD) -no_init -exit scripts/scan_trace.tcl > $$dir/trace.log 2>&1; then \
	    echo "test-scan-sim: FAIL, the trace accepted two exchanged flops"; exit 1; \
	fi; \
	grep -q $(SCAN_ORDER_MESSAGE) $$dir/trace.log || { \
	    echo "test-scan-sim: FAIL, the trace did not report $(SCAN_ORDER_MESSAGE):"; tail -5 $$dir/trace.log; exit 1; }; \
	echo "test-scan-sim: PASS, the trace rejected two exchanged flops:"; \
	grep -m 1 "position 1:" $$dir/trace.log

# ============================================================================
# Hold cells and scan hops
# ============================================================================

# A report on the tree database of one level: what each hold cell feeds, and
# how many scan hops join flops on one leaf, behind one clock gate or behind
# two (scripts/scan_hops.tcl). It judges nothing.
scan-hops:
	@test -f $(PNR_DIR)/5_1_cts.odb || { echo "scan-hops: no $(PNR_DIR)/5_1_cts.odb"; exit 1; }
	@DB=$(PNR_DIR)/5_1_cts.odb $(OPENROAD) -no_init -exit scripts/scan_hops.tcl > $(PNR_DIR)/scan_hops.log 2>&1 || { \
	    tail -5 $(PNR_DIR)/scan_hops.log; exit 1; }
	@grep -E '^(HOLD|HOPS)' $(PNR_DIR)/scan_hops.log
