# =====================================================================
# scripts.mk   tool commands of the project's own checks
# =====================================================================

SCRIPT_THREADS := 4

# ---------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------
four_state_simulate = poppy sim --seed 1 --threads $(SCRIPT_THREADS)

# ---------------------------------------------------------------------
# Layout and timing
# ---------------------------------------------------------------------
# $(call check_layout,script,log)
check_layout = laypnr -no_init -no_splash -threads $(SCRIPT_THREADS) -log $(2) -exit $(1)
