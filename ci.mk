# =====================================================================
# ci.mk   continuous integration of the lane and the top
# =====================================================================

CI_DIR     := build/ci
CI_THREADS := 4

ci_comma := ,
ci_space := $(subst ,, )

.PHONY: ci ci-installed ci-function-fec_lane ci-function-stompbox_fec ci-bench-10ns \
        ci-unit ci-datapath-bench ci-lane-bench ci-placed ci-equivalence \
        ci-early-fec_lane ci-early-stompbox_fec

# ---------------------------------------------------------------------
# Installed tools and kit
# ---------------------------------------------------------------------
# These come with the machine and no package provides them, so CI stops at
# once when one is missing.
CI_COMMANDS := $(TOOL_COMMANDS) signoff openroad yosys verilator klayout
CI_FOLDERS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref $(FLOW_HOME)/platforms/ihp-sg13g2

ci-installed:
	@test -n "$(TOOL_COMMANDS)" || { echo "ci: the tool commands are not listed" >&2; exit 1; }
	@absent=""; \
	for command in $(CI_COMMANDS); do command -v $$command > /dev/null || absent="$$absent $$command"; done; \
	for folder in $(CI_FOLDERS); do test -d $$folder || absent="$$absent $$folder"; done; \
	if [ -n "$$absent" ]; then echo "ci: missing from this machine:$$absent" >&2; exit 1; fi

# ---------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------
# Every step runs even after a failure, so that one landing shows all its
# faults. Each prints its time, and the run fails if any step failed.
CI_STEPS := ci-function-fec_lane ci-function-stompbox_fec ci-bench-10ns \
            ci-unit ci-datapath-bench ci-lane-bench global-lane ci-placed check-lane \
            ci-equivalence ci-early-fec_lane synth-top reset-reach reset-reach-cases check-spares-top \
            ci-early-stompbox_fec merge-equivalence merge-equivalence-one-gate

ci:
	@mkdir -p $(CI_DIR); \
	rm -f $(CI_DIR)/steps.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-26s %-4s %6d s\n' $$step $$result $$((SECONDS - start)) | tee -a $(CI_DIR)/steps.txt; \
	done; \
	echo; cat $(CI_DIR)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------
# Sign-off verdicts
# ---------------------------------------------------------------------
# A run passes on exit 0 with SIGNOFF PASS or SIGNOFF PARTIAL as its last line.
# $(call ci_verdict,log,status)
ci_verdict = verdict=$$(tail -n 1 $(1)); \
    case "$$verdict" in \
        "SIGNOFF PASS"*|"SIGNOFF PARTIAL"*) test $(2) -eq 0 ;; \
        *) echo "ci: $(1) ends with: $${verdict:-no verdict}"; false ;; \
    esac

# Surviving mutants are listed so that the tests can be improved.
# $(call ci_survivors,folder)
ci_survivors = if [ -f $(1)/mutants/mutants.csv ]; then \
        awk -F, '$$3 == "survived"' $(1)/mutants/mutants.csv > $(1).survivors; \
        if [ -s $(1).survivors ]; then echo "ci: surviving mutants in $(1)/mutants/mutants.csv:"; cat $(1).survivors; fi; \
    fi

# ---------------------------------------------------------------------
# Function of both levels
# ---------------------------------------------------------------------
# Coverage is part of every run since RTL freeze.
CI_COVERAGE := coverage
CI_CHECKS   := $(subst $(ci_space),$(ci_comma),$(strip lock design bench mutants $(CI_COVERAGE)))

ci-function-fec_lane ci-function-stompbox_fec: ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run signoff/$*.toml -j $(CI_THREADS) --only $(CI_CHECKS) --out $(CI_DIR)/$* \
	    2>&1 | tee $(CI_DIR)/$*.log; \
	status=$${PIPESTATUS[0]}; \
	$(call ci_survivors,$(CI_DIR)/$*); \
	$(call ci_verdict,$(CI_DIR)/$*.log,$$status)

# ---------------------------------------------------------------------
# Bench at another clk_core period
# ---------------------------------------------------------------------
# The bench and its cases must hold at any clk_core period, so the top's
# bench also runs at 10 ns, the period of the 100 MHz grade, from a copy of
# the design description and the configuration made here from the
# committed ones.
CI_PERIOD_NS  := 10.0
CI_PERIOD_DIR := $(CI_DIR)/period_$(CI_PERIOD_NS)

ci-bench-10ns:
	python3 scripts/period_config.py stompbox_fec $(CI_PERIOD_NS) $(CI_PERIOD_DIR)
	signoff run $(CI_PERIOD_DIR)/stompbox_fec.toml -j $(CI_THREADS) --only bench \
	    --out $(CI_PERIOD_DIR)/stompbox_fec 2>&1 | tee $(CI_PERIOD_DIR)/stompbox_fec.log; \
	status=$${PIPESTATUS[0]}; \
	$(call ci_verdict,$(CI_PERIOD_DIR)/stompbox_fec.log,$$status)

# Unit benches of the register block, the monitor control, the stall
# counters and the input back-pressure bit
ci-unit:
	$(MAKE) --no-print-directory UNIT_THREADS=$(CI_THREADS) unit

# Burst datapath bench in both simulators
ci-datapath-bench:
	$(MAKE) --no-print-directory UNIT_THREADS=$(CI_THREADS) datapath-bench

# Lane partition bench in both simulators
ci-lane-bench:
	$(MAKE) --no-print-directory UNIT_THREADS=$(CI_THREADS) lane-bench

# ---------------------------------------------------------------------
# Placed lane
# ---------------------------------------------------------------------
# The check writes the placed netlist for the equivalence step.
CI_LANE_NETLIST := $(CI_DIR)/placed/fec_lane.v

ci-placed: $(LANE_DIR)/global.odb
	@mkdir -p $(CI_DIR)/placed
	CHECK_SDC=$(LANE_SDC) CHECK_NETLIST=$(CI_LANE_NETLIST) \
	    openroad -no_init -no_splash -threads $(CI_THREADS) -exit flow/check_placed.tcl \
	    2>&1 | tee $(CI_DIR)/placed/func.log; test $${PIPESTATUS[0]} -eq 0
	CHECK_SDC=$(LANE_SHIFT_SDC) \
	    openroad -no_init -no_splash -threads $(CI_THREADS) -exit flow/check_placed.tcl \
	    2>&1 | tee $(CI_DIR)/placed/shift.log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------------
# Equivalence of the placed lane
# ---------------------------------------------------------------------
CI_KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CI_LANE_LIBRARY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(LANE_MACROS),$(CI_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

ci-equivalence: ci-placed
	tools/equivalence.sh fec_lane $(CI_LANE_NETLIST) $(CI_DIR)/equivalence $(LANE_DIR)/reports/stages \
	    "$(CI_LANE_LIBRARY)" $(CI_THREADS) $(LANE_RTL)

# ---------------------------------------------------------------------
# Early sign-off of both levels
# ---------------------------------------------------------------------
ci-early-fec_lane: $(LANE_DIR)/global.odb
	@mkdir -p $(CI_DIR)
	signoff run signoff/fec_lane.toml -j $(CI_THREADS) --early $(LANE_DIR)/global.def \
	    --out $(CI_DIR)/fec_lane.early 2>&1 | tee $(CI_DIR)/fec_lane.early.log; \
	status=$${PIPESTATUS[0]}; \
	$(call ci_verdict,$(CI_DIR)/fec_lane.early.log,$$status)

# The top is not placed in CI, so its synthesized netlist is judged, with
# the lane's views at every corner.
ci-early-stompbox_fec: synth-top views-lane
	@mkdir -p $(CI_DIR)
	signoff run signoff/stompbox_fec.toml -j $(CI_THREADS) --early build/stompbox_fec/synth.v \
	    --out $(CI_DIR)/stompbox_fec.early 2>&1 | tee $(CI_DIR)/stompbox_fec.early.log; \
	status=$${PIPESTATUS[0]}; \
	$(call ci_verdict,$(CI_DIR)/stompbox_fec.early.log,$$status)
