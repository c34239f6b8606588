# =====================================================================
# scripts.mk   the project's own checks beside sign-off
# =====================================================================

include tools/scripts.mk

.PHONY: fourstate scanshift-lane scanshift-top pulsewidth flat-timing utilization

SCRIPTS_DIR := build/scripts

# ---------------------------------------------------------------------
# Four-state simulation from reset
# ---------------------------------------------------------------------
fourstate:
	scripts/fourstate.sh $(SCRIPTS_DIR)/fourstate $(four_state_simulate)

# ---------------------------------------------------------------------
# Floorplan utilization of both levels
# ---------------------------------------------------------------------
utilization:
	@mkdir -p $(SCRIPTS_DIR)
	@status=0; for level in fec_lane stompbox_fec; do \
	    LEVEL=$$level openroad -no_init -no_splash -threads $(SCRIPT_THREADS) -exit scripts/utilization.tcl \
	        > $(SCRIPTS_DIR)/utilization_$$level.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FAIL|pass|info) ' $(SCRIPTS_DIR)/utilization_$$level.log || status=1; \
	done; exit $$status
