# =====================================================================
# Makefile   build stages of the lane partition and the top
# =====================================================================

SHELL := /bin/bash
include tools/tools.mk

.PHONY: all synth-lane floorplan-lane scan-lane spares-lane grid-lane global-lane place-lane \
        check-lane picture-lane cts-lane route-lane eco-lane finish-lane \
        views-lane clean-lane FORCE
.DELETE_ON_ERROR:

all: place-lane

# ---------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------
# A stage depends on the checksums of its inputs, which are rewritten only
# when the content changes, so a touched file with the same content redoes
# nothing.
STAMPS := build/stamps
stamp   = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# ---------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------
LANE_DIR    := build/fec_lane
LANE_RTL    := $(sort $(wildcard rtl/lane/*.sv)) \
               rtl/common/reset_synchronizer.sv rtl/common/bit_synchronizer.sv \
               rtl/common/clock_gate.sv rtl/common/sram_codeword_bank.sv
LANE_SDC    := constraints/fec_lane_func.sdc
LANE_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist
LANE_FLOW   := flow/settings.tcl flow/load.tcl $(LANE_SDC)
LANE_SHIFT_SDC := constraints/fec_lane_shift.sdc

synth-lane:     $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
scan-lane:      $(LANE_DIR)/scan.odb
spares-lane:    $(LANE_DIR)/spares.odb
grid-lane:      $(LANE_DIR)/grid.odb
global-lane:    $(LANE_DIR)/global.odb
place-lane:     $(LANE_DIR)/placed.odb
cts-lane:       $(LANE_DIR)/cts.odb
route-lane:     $(LANE_DIR)/routed.odb
eco-lane:       $(LANE_DIR)/eco.odb
finish-lane:    $(LANE_DIR)/final.gds

$(LANE_DIR)/synth.v: $(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl)
	@mkdir -p $(LANE_DIR)/reports
	$(call synthesize,fec_lane,$@,$(LANE_SDC),$(LANE_DIR)/reports,$(LANE_MACROS),$(LANE_RTL)) \
	    2> $(LANE_DIR)/synth.log

$(LANE_DIR)/floorplan.odb: $(call stamp,$(LANE_DIR)/synth.v $(LANE_FLOW) flow/floorplan.tcl flow/place_macros.tcl flow/place_pins.tcl)
	$(call layout,flow/floorplan.tcl,$(LANE_DIR)/floorplan.log)

$(LANE_DIR)/scan.odb: $(call stamp,$(LANE_DIR)/floorplan.odb $(LANE_FLOW) flow/scan_swap.tcl)
	$(call layout,flow/scan_swap.tcl,$(LANE_DIR)/scan_swap.log)

$(LANE_DIR)/spares.odb: $(call stamp,$(LANE_DIR)/scan.odb $(LANE_FLOW) flow/spare_cells.tcl)
	$(call layout,flow/spare_cells.tcl,$(LANE_DIR)/spare_cells.log)

$(LANE_DIR)/grid.odb: $(call stamp,$(LANE_DIR)/spares.odb $(LANE_FLOW) flow/power_grid.tcl)
	$(call layout,flow/power_grid.tcl,$(LANE_DIR)/power_grid.log)

$(LANE_DIR)/global.odb: $(call stamp,$(LANE_DIR)/grid.odb $(LANE_FLOW) flow/global_place.tcl flow/scan_stitch.tcl)
	$(call layout,flow/global_place.tcl,$(LANE_DIR)/global_place.log)

$(LANE_DIR)/placed.odb: $(call stamp,$(LANE_DIR)/global.odb $(LANE_FLOW) flow/detail_place.tcl)
	$(call layout,flow/detail_place.tcl,$(LANE_DIR)/detail_place.log)

# Floorplan and scan targets of the placed lane
check-lane: $(LANE_DIR)/global.odb
	openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/check_floorplan.tcl \
	    2>&1 | tee $(LANE_DIR)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

picture-lane: $(LANE_DIR)/placed.odb $(LANE_DIR)/final.odb
	PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
	    -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(LANE_DIR)/picture.log 2>&1
	PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
	    -threads $(LAYOUT_THREADS) -exit flow/picture.tcl >> $(LANE_DIR)/picture.log 2>&1

$(LANE_DIR)/cts.odb: $(call stamp,$(LANE_DIR)/placed.odb $(LANE_FLOW) $(LANE_SHIFT_SDC) flow/cts.tcl flow/bank_clock.tcl)
	$(call layout,flow/cts.tcl,$(LANE_DIR)/cts.log)

$(LANE_DIR)/groute.odb: $(call stamp,$(LANE_DIR)/cts.odb $(LANE_FLOW) $(LANE_SHIFT_SDC) flow/global_route.tcl)
	$(call layout,flow/global_route.tcl,$(LANE_DIR)/global_route.log)

$(LANE_DIR)/routed.odb: $(call stamp,$(LANE_DIR)/groute.odb $(LANE_FLOW) $(LANE_SHIFT_SDC) flow/detail_route.tcl)
	$(call layout,flow/detail_route.tcl,$(LANE_DIR)/detail_route.log)

$(LANE_DIR)/eco.odb: $(call stamp,$(LANE_DIR)/routed.odb $(LANE_FLOW) $(LANE_SHIFT_SDC) flow/eco.tcl)
	$(call layout,flow/eco.tcl,$(LANE_DIR)/eco.log)

$(LANE_DIR)/final.odb: $(call stamp,$(LANE_DIR)/eco.odb $(LANE_FLOW) $(LANE_SHIFT_SDC) flow/finish.tcl flow/bank_clock.tcl)
	$(call layout,flow/finish.tcl,$(LANE_DIR)/finish.log)

# The kit's cell and bank layouts replace their LEF views in the stream.
LANE_GDS_INPUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(LANE_MACROS).gds
LANE_LEFS       := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(LANE_MACROS).lef
comma := ,
space := $(subst ,, )

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb flow/stream_gds.py
	klayout -b -r flow/stream_gds.py \
	    -rd def_file=$(LANE_DIR)/final.def -rd gds_file=$@ -rd top=fec_lane \
	    -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files=$(subst $(space),$(comma),$(strip $(LANE_LEFS))) \
	    -rd cell_gds_files=$(subst $(space),$(comma),$(strip $(LANE_GDS_INPUTS))) \
	    > $(LANE_DIR)/stream_gds.log 2>&1

# Timing views, one corner a session, and the abstract with the slow one
LANE_VIEWS := $(LANE_DIR)/views/fec_lane_slow_1p08V_125C.lib \
              $(LANE_DIR)/views/fec_lane_typ_1p20V_25C.lib \
              $(LANE_DIR)/views/fec_lane_fast_1p32V_m40C.lib

views-lane: $(LANE_VIEWS) $(LANE_DIR)/views/fec_lane.lef

$(LANE_VIEWS): $(LANE_DIR)/views/fec_lane_%.lib: $(call stamp,$(LANE_DIR)/final.odb $(LANE_FLOW) flow/views.tcl)
	VIEW_CORNER=$(firstword $(subst _, ,$*)) \
	    $(call layout,flow/views.tcl,$(LANE_DIR)/views_$(firstword $(subst _, ,$*)).log)

# The abstract is written by the slow corner's session.
$(LANE_DIR)/views/fec_lane.lef: $(LANE_DIR)/views/fec_lane_slow_1p08V_125C.lib
	@test -f $@ || { echo "views: $@ was not written by the slow corner's session" >&2; exit 1; }

clean-lane:
	rm -rf $(LANE_DIR) $(STAMPS)/$(LANE_DIR)

# Top level stages
-include flow/top/top.mk

# Continuous integration
-include ci.mk

# Own verification scripts
-include scripts.mk
-include handoff.mk

# ---------------------------------------------------------------------
# Unit benches
# ---------------------------------------------------------------------
# Lint and the benches of the register bridge, the monitor control, the
# stall counters and the input back-pressure bit
UNIT_THREADS ?= 4

.PHONY: unit datapath-bench lane-bench stall-mutants backpressure-mutants
unit:
	$(MAKE) --no-print-directory -C tb/unit OUT=$(abspath build/unit) THREADS=$(UNIT_THREADS) all

# Burst datapath bench in Verilator and in the four-state simulator, at the
# design description's clk_core period
datapath-bench:
	@status=0; \
	THREADS=$(UNIT_THREADS) tb/top/run.sh || status=1; \
	SIMULATOR="$(four_state_simulate)" tb/top/run.sh || status=1; \
	exit $$status

# Lane partition bench, every test in Verilator and in the four-state
# simulator, at the design description's clk_core period
lane-bench:
	@status=0; \
	THREADS=$(UNIT_THREADS) scripts/lane_bench.sh || status=1; \
	SIMULATOR="$(four_state_simulate)" scripts/lane_bench.sh || status=1; \
	exit $$status

# Each stall counter mutation on its own copy of the sources, run on the
# unit bench and the top case decoder_stall
stall-mutants:
	THREADS=$(UNIT_THREADS) bash eco/decoder_stall/mutants.sh . build/stall_mutants eco/decoder_stall/mutations

# Each input back-pressure mutation on its own copy of the sources, run on
# the back-pressure unit bench and the top cases that it names
backpressure-mutants:
	THREADS=$(UNIT_THREADS) scripts/backpressure_mutants.sh . build/backpressure_mutants \
	    scripts/mutations/input_backpressure

# ---------------------------------------------------------------------
# Merge equivalence
# ---------------------------------------------------------------------
# Release 2.3's change was a patch on a copy of release 2.2's RTL, and
# release 2.4 (commit bac3637) merged it into the source. Release 2.4's RTL
# is synthesized with revision_code as a black box, and the netlist is
# proved equal both to that RTL and to release 2.3's (commit 1dab6c2 with
# eco/input_backpressure/rtl.patch). The revision byte reads 0x03 in 2.4
# and 0x02 in release 2.3, which is why its module is a box on every side.
MERGE_DIR       := build/merge_equivalence
MERGE_BASE      := 1dab6c2
MERGE_RELEASE   := bac3637
MERGE_BEFORE    := $(MERGE_DIR)/release_2.3
MERGE_SOURCE    := $(MERGE_DIR)/release_2.4
MERGE_ONE_GATE  := $(MERGE_DIR)/one_gate
MERGE_BOXES     := revision_code
MERGE_RTL       := $(sort $(filter-out rtl/common/clocked_reset_synchronizer.sv rtl/common/cleared_bit_synchronizer.sv,$(TOP_RTL) $(LANE_RTL)))
MERGE_MACROS    := $(KIT)/sg13g2_sram/lib/$(MAP_MASTER)_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(LANE_MACROS)_slow_1p08V_125C.lib \
                   $(abspath views/process_monitor_slow_1p08V_125C.lib)
MERGE_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MERGE_MACROS)

# $(call merge_synthesize,source folder,netlist folder)
merge_synthesize = mkdir -p $(2) && \
    $(call synthesize_boxed,stompbox_fec,$(2)/synth.v,$(2)/reports,$(MERGE_MACROS),$(MERGE_BOXES),$(addprefix $(1)/,$(MERGE_RTL))) \
        > $(2)/synth.log 2>&1 || { tail -n 20 $(2)/synth.log; exit 1; }

# $(call merge_prove,netlist folder,source folder,proof folder)
merge_prove = EQUIVALENCE_BOXES="$(MERGE_BOXES)" EQUIVALENCE_CLOCKS="clk_core clk_reg" \
    EQUIVALENCE_CONSTANTS="scan_en: 0, test_mode: 0" \
    tools/equivalence.sh stompbox_fec $(abspath $(1))/synth.v $(3) $(abspath $(1))/reports/stages \
    "$(MERGE_LIBRARIES)" 4 $(addprefix $(abspath $(2))/,$(MERGE_RTL))

.PHONY: merge-equivalence merge-equivalence-one-gate

$(MERGE_BEFORE)/patched.txt: eco/input_backpressure/rtl.patch
	rm -rf $(MERGE_BEFORE)
	mkdir -p $(MERGE_BEFORE)
	set -o pipefail; git archive $(MERGE_BASE) rtl | tar -x -C $(MERGE_BEFORE)
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(MERGE_BEFORE) < $<
	cd $(MERGE_BEFORE) && find rtl -type f | sort | xargs md5sum > patched.txt

$(MERGE_SOURCE)/source.txt:
	rm -rf $(MERGE_SOURCE)
	mkdir -p $(MERGE_SOURCE)
	set -o pipefail; git archive $(MERGE_RELEASE) rtl | tar -x -C $(MERGE_SOURCE)
	cd $(MERGE_SOURCE) && find rtl -type f | sort | xargs md5sum > source.txt

merge-equivalence: $(MERGE_BEFORE)/patched.txt $(MERGE_SOURCE)/source.txt
	rm -rf $(MERGE_DIR)/merged
	$(call merge_synthesize,$(MERGE_SOURCE),$(MERGE_DIR)/merged)
	$(call merge_prove,$(MERGE_DIR)/merged,$(MERGE_SOURCE),$(MERGE_DIR)/merged/own)
	$(call merge_prove,$(MERGE_DIR)/merged,$(MERGE_BEFORE),$(MERGE_DIR)/merged/release_2.3)

# The set term's AND made an OR on a copy of release 2.4's RTL. The copy's netlist
# must still match the copy, and the proof against release 2.3 must find
# the difference (exit 1), so that no refusal or timeout can pass here.
merge-equivalence-one-gate: $(MERGE_BEFORE)/patched.txt $(MERGE_SOURCE)/source.txt
	rm -rf $(MERGE_ONE_GATE)
	mkdir -p $(MERGE_ONE_GATE)/source
	cp -r $(MERGE_SOURCE)/rtl $(MERGE_ONE_GATE)/source/
	sed -i 's/(input_offered && input_skid_full)/(input_offered || input_skid_full)/' \
	    $(MERGE_ONE_GATE)/source/rtl/top/control_registers.sv
	@test $$(diff -r $(MERGE_SOURCE)/rtl $(MERGE_ONE_GATE)/source/rtl | grep -c '^>') -eq 1 \
	    || { echo "merge-equivalence-one-gate: the copy does not differ in exactly one line"; exit 1; }
	$(call merge_synthesize,$(MERGE_ONE_GATE)/source,$(MERGE_ONE_GATE))
	$(call merge_prove,$(MERGE_ONE_GATE),$(MERGE_ONE_GATE)/source,$(MERGE_ONE_GATE)/own)
	@status=0; \
	$(call merge_prove,$(MERGE_ONE_GATE),$(MERGE_BEFORE),$(MERGE_ONE_GATE)/release_2.3) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "pass  the merge proof fails on a copy with one gate changed"; \
	else \
	    echo "FAIL  the merge proof against release 2.3 gave exit $$status on a copy with one gate changed, not 1"; exit 1; \
	fi

# ---------------------------------------------------------------------
# Release tags
# ---------------------------------------------------------------------
# A clone holds branch main alone: the tags come from the README's release
# table, checked against the release records in runs/.
.PHONY: release-tags
release-tags:
	python3 scripts/release_tags.py

# ---------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------
# The lane from its sources to GDS and its sign-off, then the
# top and its sign-off, the top's power by group and the project's own
# checks. The lane is signed off first because the top reads its views
# and its verdict.
.PHONY: signoff rebuild-2.2 rebuild-2.3
signoff:
	$(MAKE) finish-lane views-lane
	signoff run signoff/fec_lane.toml
	$(MAKE) finish-top
	signoff run signoff/stompbox_fec.toml
	$(MAKE) power-split
	status=0; \
	$(MAKE) -k fourstate utilization halo spare-congestion scanshift-lane scanshift-top pulsewidth flat-timing \
	    clock-signoff reset-reach reset-reach-cases stage3-masking startup-window merge-equivalence \
	    merge-equivalence-one-gate backpressure-mutants revision-trial picture-lane picture-top || status=1; \
	$(MAKE) FLAT_SCOPE=fec_lane flat-timing || status=1; \
	exit $$status

# Releases 2.2 and 2.3 built from their tags (make release-tags first) and
# their final layouts compared with those of their release runs
rebuild-2.2 rebuild-2.3: rebuild-%:
	scripts/rebuild_release.sh $*
