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
