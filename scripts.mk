# =====================================================================
# scripts.mk   the project's own checks beside sign-off
# =====================================================================

include tools/scripts.mk

.PHONY: fourstate scanshift-lane scanshift-top pulsewidth flat-timing utilization halo stage3-masking startup-window

SCRIPTS_DIR := build/scripts

# ---------------------------------------------------------------------
# Four-state simulation from reset
# ---------------------------------------------------------------------
fourstate:
	scripts/fourstate.sh $(SCRIPTS_DIR)/fourstate $(four_state_simulate)

# ---------------------------------------------------------------------
# Stage 3 flags of the marker correlator
# ---------------------------------------------------------------------
stage3-masking:
	scripts/stage3_masking.sh $(SCRIPTS_DIR)/stage3_masking

# ---------------------------------------------------------------------
# Lane 2 idle after a core reset
# ---------------------------------------------------------------------
startup-window:
	scripts/startup_window.sh $(SCRIPTS_DIR)/startup_window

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

# ---------------------------------------------------------------------
# Monitor halo of the routed top
# ---------------------------------------------------------------------
HALO_LAYOUT ?= build/stompbox_fec/final.odb

halo:
	@mkdir -p $(SCRIPTS_DIR)
	@log=$(SCRIPTS_DIR)/halo.log; rm -f $$log; status=0; \
	LAYOUT=$(HALO_LAYOUT) timeout 900 $(call check_layout,scripts/halo_check.tcl,$$log) > /dev/null 2>&1 || status=1; \
	grep -sE '^(FIGURE|FAIL|pass|info) ' $$log || { echo "FAIL  the halo check gave no result ($$log)"; status=1; }; \
	grep -qs '^pass ' $$log || status=1; \
	exit $$status

# ---------------------------------------------------------------------
# Flat timing across both levels
# ---------------------------------------------------------------------
# FLAT_SCOPE=fec_lane times the lane alone, while the top is not routed.
FLAT_SCOPE ?= stompbox_fec
FLAT_DIR    = $(SCRIPTS_DIR)/flat_timing/$(FLAT_SCOPE)

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	    log=$(FLAT_DIR)/$${mode}_$$corner.log; rm -f $$log; \
	    SCOPE=$(FLAT_SCOPE) MODE=$$mode CORNER=$$corner OUT=$(FLAT_DIR) \
	        timeout 1800 $(call check_layout,scripts/flat_timing.tcl,$$log) > /dev/null 2>&1 || status=1; \
	    grep -sE '^(FIGURE|FAIL|pass|info) ' $$log || { echo "FAIL  $$mode $$corner gave no result ($$log)"; status=1; }; \
	done; done; \
	cat $(FLAT_DIR)/*.log | awk '/^FIGURE flat_/ {n++; if (n == 1 || $$3 < worst) worst = $$3} \
	    END {if (n) printf "FIGURE flat_slack_ns %.3f\n", worst}'; \
	exit $$status

# ---------------------------------------------------------------------
# Monitor gate pulse width
# ---------------------------------------------------------------------
PULSE_DIR = $(SCRIPTS_DIR)/pulse_width

pulsewidth:
	@mkdir -p $(PULSE_DIR)
	@status=0; for corner in slow fast; do \
	    for source in signoff flow; do \
	        log=$(PULSE_DIR)/$${corner}_$$source.log; \
	        CORNER=$$corner PARASITICS=$$source OUT=$(PULSE_DIR)/$$source timeout 900 openroad -no_init -no_splash \
	            -threads $(SCRIPT_THREADS) -exit scripts/pulse_width.tcl > $$log 2>&1 || status=1; \
	        grep -sE '^(FIGURE|FAIL|pass|info) ' $$log || { echo "FAIL  $$corner gave no result ($$log)"; status=1; }; \
	    done; \
	done; \
	cat $(PULSE_DIR)/*_signoff.log | awk '/^FIGURE pulse_width_error_(estimate_)?(slow|fast)_ps/ {n++; name = $$2; sub(/_(slow|fast)_ps$$/, "_ps", name); \
	    if (n == 1 || ($$3 < 0 ? -$$3 : $$3) > worst) worst = ($$3 < 0 ? -$$3 : $$3)} \
	    END {if (n) printf "FIGURE %s %.1f\n", name, worst}'; \
	exit $$status

# ---------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------
scanshift-lane:
	@scripts/scanshift.sh fec_lane $(SCRIPTS_DIR)/scanshift/fec_lane $(SCRIPT_THREADS)

scanshift-top:
	@scripts/scanshift.sh stompbox_fec $(SCRIPTS_DIR)/scanshift/stompbox_fec $(SCRIPT_THREADS)
