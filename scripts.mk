# =====================================================================
# scripts.mk   the project's own checks beside sign-off
# =====================================================================

include tools/scripts.mk

.PHONY: clock-signoff power-split fourstate scanshift-lane scanshift-top pulsewidth flat-timing utilization halo spare-congestion stage3-masking startup-window \
        reset-reach reset-reach-cases speed-study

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
# Reach of the core reset in the top netlist
# ---------------------------------------------------------------------
# Functional mode holds test_mode and scan_en at 0. The cases are a small
# netlist that passes and one-line edits of it that must fail.
RESET_REACH_NETLIST ?= $(TOP_DIR)/synth.v
RESET_REACH_CHECK    = python3 scripts/reset_reach.py --bank-cell $(MAP_MASTER) \
                       --constant test_mode=0 --constant scan_en=0 \
                       --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESET_REACH_DIR     := $(SCRIPTS_DIR)/reset_reach

reset-reach: $(RESET_REACH_NETLIST)
	@mkdir -p $(RESET_REACH_DIR)
	@$(RESET_REACH_CHECK) $(addprefix --liberty ,$(TOP_LIBS)) --netlist $(RESET_REACH_NETLIST) \
	    > $(RESET_REACH_DIR)/reset_reach.log 2>&1; status=$$?; \
	grep -sE '^(FIGURE|FAIL|pass|info) ' $(RESET_REACH_DIR)/reset_reach.log \
	    || { echo "FAIL  reset-reach gave no result ($(RESET_REACH_DIR)/reset_reach.log)"; status=1; }; \
	grep -qs '^pass ' $(RESET_REACH_DIR)/reset_reach.log || status=1; \
	exit $$status

reset-reach-cases:
	@scripts/reset_reach_cases.sh $(RESET_REACH_DIR)/cases $(RESET_REACH_CHECK) \
	    --liberty $(KIT)/sg13g2_sram/lib/$(MAP_MASTER)_slow_1p08V_125C.lib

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
# Global route overflow beside the top's spare groups
# ---------------------------------------------------------------------
spare-congestion:
	@mkdir -p $(SCRIPTS_DIR)
	@openroad -no_init -no_splash -threads $(SCRIPT_THREADS) -exit scripts/spare_congestion.tcl \
	    > $(SCRIPTS_DIR)/spare_congestion.log 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|pass|info) ' $(SCRIPTS_DIR)/spare_congestion.log || status=1; \
	exit $$status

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
# Top clock on sign-off's parasitics
# ---------------------------------------------------------------------
# The unshared clock path limit is that of the specification, section
# 13.3.
CLOCK_SIGNOFF_DIR := $(SCRIPTS_DIR)/clock_signoff
UNSHARED_LIMIT    ?= 1.0

clock-signoff:
	@mkdir -p $(CLOCK_SIGNOFF_DIR)
	@LAYOUT_DIR=build/stompbox_fec SIGNOFF_DIR=build/signoff/stompbox_fec OUT=$(CLOCK_SIGNOFF_DIR) \
	    UNSHARED_LIMIT=$(UNSHARED_LIMIT) timeout 900 $(call check_layout,scripts/clock_signoff.tcl,$(CLOCK_SIGNOFF_DIR)/clock.log) \
	    > /dev/null 2>&1; status=$$?; \
	grep -sE '^(FIGURE|FAIL|pass) ' $(CLOCK_SIGNOFF_DIR)/clock.log || { echo "FAIL  clock-signoff gave no result"; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------
# Top power by group
# ---------------------------------------------------------------------
# Reads the top's and the lane's sign-off runs.
POWER_OUT   ?= build/signoff/stompbox_fec
LANE_REPORT ?= build/signoff/fec_lane/report.json

power-split:
	@POWER_OUT=$(POWER_OUT) LANE_REPORT=$(LANE_REPORT) openroad -no_init -no_splash -threads $(SCRIPT_THREADS) \
	    -exit scripts/power_split.tcl > $(POWER_OUT)/power_split.log 2>&1 || { tail -3 $(POWER_OUT)/power_split.log; exit 1; }
	@cat $(POWER_OUT)/power_split.txt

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

# ---------------------------------------------------------------------
# Speed study of a built release at another clk_core period
# ---------------------------------------------------------------------
# RELEASE_BUILD is the build folder of the release, with its sign-off runs
# and lane views. Each level, mode and corner is timed in its own session.
PERIOD         ?= 10.0
RELEASE_BUILD  ?= build
STUDY_SESSIONS ?= 6
STUDY_THREADS  ?= 2
STUDY_DIR       = $(SCRIPTS_DIR)/speed_study/$(PERIOD)
STUDY_LEVELS   := lane lane_scaled top flat

speed-study:
	@mkdir -p $(STUDY_DIR)
	@rm -f $(STUDY_DIR)/top/registers_clk_reg.txt $(STUDY_DIR)/power.txt $(STUDY_DIR)/summary_*
	@for level in $(STUDY_LEVELS); do for mode in func shift; do for corner in slow fast; do \
	    echo $$level $$mode $$corner; done; done; done | \
	xargs -P $(STUDY_SESSIONS) -L 1 sh -c 'level=$$0 mode=$$1 corner=$$2; \
	    log=$(STUDY_DIR)/$$level/$${mode}_$$corner.log; mkdir -p $(STUDY_DIR)/$$level; \
	    rm -f $(STUDY_DIR)/$$level/$${mode}_$$corner.* $(STUDY_DIR)/$$level/$${mode}_$${corner}_*; \
	    LEVEL=$${level%_scaled} LANE_BUDGETS=$$(case $$level in *_scaled) echo scaled;; *) echo committed;; esac) \
	    MODE=$$mode CORNER=$$corner PERIOD=$(PERIOD) RELEASE=$(RELEASE_BUILD) OUT=$(STUDY_DIR)/$$level \
	        timeout 1800 openroad -no_init -no_splash -threads $(STUDY_THREADS) -exit scripts/speed_study/timing.tcl \
	        > $$log 2>&1; \
	    grep -sE "^(FIGURE|FAIL|pass|fail|info) " $$log | sed "s/^/$$level: /"; \
	    grep -qsE "^(pass|fail) " $$log || { echo "FAIL  $$level $$mode $$corner gave no result ($$log)"; exit 1; }'; \
	status=$$?; \
	tclsh scripts/speed_study/summary.tcl $(STUDY_DIR) "$(STUDY_LEVELS)" || status=1; \
	tclsh scripts/speed_study/power.tcl $(RELEASE_BUILD) $(STUDY_DIR)/top/registers_clk_reg.txt $(PERIOD) \
	    > $(STUDY_DIR)/power.txt || { cat $(STUDY_DIR)/power.txt; status=1; }; \
	exit $$status
