# ----------------------------------------------------------------------------
# signoff.mk : both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

SIGNOFF         ?= signoff
SIGNOFF_JOBS    ?= 4
SIGNOFF_DIR      = $(BUILD)/signoff
SIGNOFF_SUMMARY  = $(SIGNOFF_DIR)/summary.txt

# Own checks run after the sign-off of both levels, each on its own even when
# an earlier one fails, so that the summary lists every miss.
OWN_CHECKS      ?= check-floorplan check-clock-layers-slice check-clock-layers-top \
                   check-clock-transition-slice check-clock-transition-top scan-sim-slice scan-sim-top \
                   xcheck capture-window flat-timing flat-clock check-utilization check-slvt

.PHONY: layouts signoff-slice signoff-top own-checks signoff

# ============================================================================
# Layouts
# ============================================================================

layouts:
	$(MAKE) --no-print-directory abstract LEVEL=trs_slice
	$(MAKE) --no-print-directory final LEVEL=trs_top

# ============================================================================
# Sign-off runs
# ============================================================================

# The slice runs first, since the top's check of levels reads its verdict.
# OPEN and FAIL are both recorded, and the run goes on to the top.
# $(call signoff_run,LEVEL)
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) \
    > $(SIGNOFF_DIR)/$(1).log 2>&1; \
    echo "$(1): $$(tail -1 $(SIGNOFF_DIR)/$(1).log)" | tee -a $(SIGNOFF_SUMMARY)

signoff-slice signoff-top: layouts
	@mkdir -p $(SIGNOFF_DIR)
	@$(call signoff_run,trs_$(patsubst signoff-%,%,$@))

# ============================================================================
# Own checks
# ============================================================================

own-checks:
	@mkdir -p $(SIGNOFF_DIR)
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	        echo "$$check: passed" | tee -a $(SIGNOFF_SUMMARY); \
	    else \
	        echo "$$check: FAILED (see $(SIGNOFF_DIR)/$$check.log)" | tee -a $(SIGNOFF_SUMMARY); \
	    fi; \
	done

# ============================================================================
# Everything
# ============================================================================

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) --no-print-directory layouts
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks
	@echo "Summary"
	@cat $(SIGNOFF_SUMMARY)
	@! grep -qE 'SIGNOFF (FAIL|ERROR)|FAILED|: *$$' $(SIGNOFF_SUMMARY)
