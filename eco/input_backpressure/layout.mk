# =====================================================================
# layout.mk   release 2.3 netlist and metal change of the top
# =====================================================================

.PHONY: eco-start eco-start-moved eco-netlist eco-equivalence eco-equivalence-one-gate \
        eco-layout eco-gds eco-classes eco-picture

ECO_DIR  := build/input_backpressure
ECO_PLAN := eco/input_backpressure

# ---------------------------------------------------------------------
# Start layout
# ---------------------------------------------------------------------
# sha256 of release 2.2's top final.def, from the hand-off manifest of the
# release run at 057d0a9 (the source column of the top's SPEF rows). The
# top is rebuilt here at the release's thread count, and the change starts
# only from a layout identical to the released one.
ECO_START_SHA256 := 10c11e99ad944d435b1e4e955fa80932489c71875f228a8c17f2140cf0f0b3f0
ECO_START_DEF    := $(TOP_DIR)/final.def
ECO_START        := $(TOP_DIR)/final.odb

eco-start: $(ECO_DIR)/start.txt

$(ECO_DIR)/start.txt: $(call stamp,$(TOP_DIR)/final.gds $(ECO_START_DEF) $(ECO_PLAN)/start_check.sh)
	@mkdir -p $(ECO_DIR)
	$(ECO_PLAN)/start_check.sh $(ECO_START_DEF) $(ECO_START_SHA256) | tee $@.partial; \
	    test $${PIPESTATUS[0]} -eq 0 && mv $@.partial $@

# The same check on a copy of the start with one component moved, which
# must fail.
eco-start-moved: $(TOP_DIR)/final.gds
	@mkdir -p $(ECO_DIR)/start_moved
	python3 $(ECO_PLAN)/move_component.py $(ECO_START_DEF) $(ECO_DIR)/start_moved/final.def
	@if $(ECO_PLAN)/start_check.sh $(ECO_DIR)/start_moved/final.def $(ECO_START_SHA256); then \
	    echo "FAIL  the start check passed a layout with one component moved"; exit 1; \
	else \
	    echo "pass  the start check fails on a layout with one component moved"; \
	fi

# ---------------------------------------------------------------------
# ECO netlist
# ---------------------------------------------------------------------
# Release 2.2's synthesized netlist with the change at gate level. It is
# the synthesized netlist of release 2.3's sign-off.
eco-netlist: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.v: $(call stamp,$(TOP_DIR)/synth.v $(ECO_PLAN)/eco_netlist.py) $(ECO_DIR)/start.txt
	python3 $(ECO_PLAN)/eco_netlist.py $(TOP_DIR)/synth.v $@

# Equivalence of the ECO netlist with the patched RTL, both clocks, with
# scan and test mode off. The hints come from release 2.2's synthesis.
ECO_LIBRARIES := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(TOP_LIBS))
ECO_RTL       := $(abspath $(addprefix $(ECO_DIR)/source/,$(TOP_RTL)))

# $(call eco_prove,netlist,folder)
eco_prove = EQUIVALENCE_CLOCKS="clk_core clk_reg" EQUIVALENCE_CONSTANTS="scan_en: 0, test_mode: 0" \
    EQUIVALENCE_BUDGET=1500 tools/equivalence.sh stompbox_fec $(abspath $(1)) $(2) \
    $(abspath $(TOP_DIR)/reports/stages) "$(ECO_LIBRARIES)" 4 $(ECO_RTL)

eco-equivalence: $(ECO_DIR)/synth.v eco-source
	$(call eco_prove,$(ECO_DIR)/synth.v,$(ECO_DIR)/equivalence)

# One gate of the change mapped to another cell, which the step must find.
eco-equivalence-one-gate: $(ECO_DIR)/synth.v eco-source
	sed '/^  sg13g2_nand2_1 spare_g08_nand1 (/s/sg13g2_nand2_1/sg13g2_nor2_1/' $(ECO_DIR)/synth.v \
	    > $(ECO_DIR)/synth_one_gate.v
	@test $$(diff $(ECO_DIR)/synth.v $(ECO_DIR)/synth_one_gate.v | grep -c '^>') -eq 1
	@if $(call eco_prove,$(ECO_DIR)/synth_one_gate.v,$(ECO_DIR)/equivalence_one_gate); then \
	    echo "FAIL  the equivalence step passed a netlist with one gate changed"; exit 1; \
	else \
	    echo "pass  the equivalence step fails on a netlist with one gate changed"; \
	fi

# ---------------------------------------------------------------------
# Metal change
# ---------------------------------------------------------------------
eco-layout: $(ECO_DIR)/final.odb
eco-gds:    $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: $(call stamp,$(ECO_START) $(TOP_FLOW) $(TOP_SHIFT_SDC) $(ECO_PLAN)/eco_top.tcl $(ECO_PLAN)/change.tcl) $(ECO_DIR)/start.txt
	ECO_START=$(ECO_START) ECO_DIR=$(ECO_DIR) $(call layout,$(ECO_PLAN)/eco_top.tcl,$(ECO_DIR)/eco.log)

# The lanes, the banks and the cells are streamed as for the release top.
$(ECO_DIR)/final.gds: $(call stamp,$(ECO_DIR)/final.odb flow/top/merge_gds.py $(TOP_GDS_INPUTS))
	klayout -b -r flow/top/merge_gds.py \
	    -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ -rd top=stompbox_fec \
	    -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files=$(subst $(space),$(comma),$(abspath $(TOP_GDS_LEFS))) \
	    -rd cell_gds_files=$(subst $(space),$(comma),$(abspath $(TOP_GDS_INPUTS))) \
	    -rd black_boxes=process_monitor \
	    > $(ECO_DIR)/merge_gds.log 2>&1

# ---------------------------------------------------------------------
# Path classes before and after
# ---------------------------------------------------------------------
# Release 2.2's sign-off run and release 2.3's, each mode and corner in a
# session of its own. Release 2.3's build signs off only the changed top,
# so its own checks time release 2.3 alone; the comparison takes release
# 2.2's run folder, that of its release run or of make signoff-2.2, as
# ECO_BEFORE_SIGNOFF with ECO_RELEASES="2.2 2.3".
ECO_SIGNOFF        := build/signoff/stompbox_fec_eco
ECO_BEFORE_SIGNOFF ?= build/signoff/stompbox_fec
ECO_RELEASES       ?= 2.2 2.3

eco-classes:
	@status=0; for release in $(ECO_RELEASES); do \
	    signoff_dir=$$([ $$release = 2.2 ] && echo $(ECO_BEFORE_SIGNOFF) || echo $(ECO_SIGNOFF)); \
	    out=$(ECO_DIR)/classes/$$release; mkdir -p $$out; \
	    for mode in func shift; do for corner in slow fast; do \
	        log=$$out/$${mode}_$$corner.log; \
	        SIGNOFF_DIR=$$signoff_dir MODE=$$mode CORNER=$$corner OUT=$$out \
	            timeout 900 $(call check_layout,$(ECO_PLAN)/path_classes.tcl,$$log) > /dev/null 2>&1 || status=1; \
	        grep -sE '^(FIGURE|FAIL) ' $$log | sed "s/^/$$release /" || { echo "FAIL  $$release $$mode $$corner gave no result"; status=1; }; \
	    done; done; \
	done; exit $$status

# Global route overflow of the change: release 2.2's top routed globally
# from its netlist, then the change, or the same nets unchanged, in an
# incremental route on top (route_demand.tcl), both sessions side by side.
.PHONY: eco-route-demand
eco-route-demand: $(ECO_DIR)/final.odb
	@status=0; for mode in control change; do \
	    out=$(ECO_DIR)/route_demand/$$mode; mkdir -p $$out; \
	    MODE=$$mode CHANGES=$(ECO_DIR)/reports/changes.rpt LAYOUT=$(ECO_START) OUT=$$out \
	        timeout 1800 $(call check_layout,$(ECO_PLAN)/route_demand.tcl,$$out/route.log) > /dev/null 2>&1 & \
	done; wait; \
	for mode in control change; do \
	    grep -sE '^(FIGURE|FAIL|info) |GRT-9010' $(ECO_DIR)/route_demand/$$mode/route.log | sed "s/^/$$mode: /" \
	        || { echo "FAIL  $$mode gave no result"; status=1; }; \
	    grep -qs '^FIGURE overflow_edges_'$$mode $(ECO_DIR)/route_demand/$$mode/route.log || status=1; \
	done; exit $$status

# Clock reports of both releases on sign-off's slow parasitics
.PHONY: eco-clock-signoff
eco-clock-signoff:
	@status=0; for release in $(ECO_RELEASES); do \
	    if [ $$release = 2.2 ]; then layout=$(TOP_DIR); run=$(ECO_BEFORE_SIGNOFF); \
	    else layout=$(ECO_DIR); run=$(ECO_SIGNOFF); fi; \
	    out=$(ECO_DIR)/clock_signoff/$$release; mkdir -p $$out; \
	    LAYOUT_DIR=$$layout SIGNOFF_DIR=$$run OUT=$$out \
	        timeout 900 $(call check_layout,$(ECO_PLAN)/clock_signoff.tcl,$$out/clock.log) > /dev/null 2>&1 || status=1; \
	    grep -sE '^(FIGURE|FAIL) ' $$out/clock.log | sed "s/^/$$release /" || { echo "FAIL  $$release gave no result"; status=1; }; \
	done; exit $$status

# ---------------------------------------------------------------------
# Picture of the change
# ---------------------------------------------------------------------
eco-picture: $(ECO_DIR)/final.odb
	ECO_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(LAYOUT_THREADS) \
	    -exit $(ECO_PLAN)/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -3 $(ECO_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(ECO_DIR)/picture.log

# ---------------------------------------------------------------------
# Own checks of release 2.3
# ---------------------------------------------------------------------
# The release top's scripts, pointed at the patched RTL, the changed
# layout and its sign-off run, with the start and equivalence checks of
# the change and its path classes.
ECO_SCRIPTS := build/scripts/eco

.PHONY: eco-checks eco-power-split
eco-power-split:
	$(MAKE) --no-print-directory POWER_OUT=$(ECO_SIGNOFF) power-split

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-start-moved || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-one-gate || status=1; \
	$(MAKE) --no-print-directory eco-unit eco-mutants || status=1; \
	(cd $(ECO_DIR)/source && RTL_DIR=rtl $(CURDIR)/scripts/fourstate.sh $(CURDIR)/$(ECO_SCRIPTS)/fourstate \
	    $(four_state_simulate)) || status=1; \
	for check in stage3-masking startup-window; do \
	    RTL_DIR=$(ECO_DIR)/source/rtl $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) utilization || status=1; \
	$(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) HALO_LAYOUT=$(ECO_DIR)/final.odb halo || status=1; \
	$(MAKE) --no-print-directory eco-route-demand || status=1; \
	LAYOUT=$(ECO_DIR)/final.def CONGESTION=$(ECO_DIR)/route_demand/change/congestion_after.rpt \
	    $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) spare-congestion || status=1; \
	$(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) scanshift-lane || status=1; \
	TOP_BUILD=$(ECO_DIR) TOP_SCAN_REPORT=$(TOP_DIR)/reports/scan_chains.rpt \
	    $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) scanshift-top || status=1; \
	TOP_BUILD=$(ECO_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF) $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) pulsewidth || status=1; \
	TOP_BUILD=$(ECO_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) flat-timing || status=1; \
	$(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) FLAT_SCOPE=fec_lane flat-timing || status=1; \
	$(MAKE) --no-print-directory ECO_RELEASES=2.3 eco-classes eco-clock-signoff || status=1; \
	$(MAKE) --no-print-directory eco-picture picture-lane || status=1; \
	exit $$status
