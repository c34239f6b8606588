# =====================================================================
# eco.mk   decoder stall counters on the routed top
# =====================================================================

.PHONY: eco-source eco-synth eco-top clean-eco

ECO_DIR     := build/eco
ECO_PLAN    := eco/decoder_stall
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := $(ECO_PLAN)/rtl.patch $(wildcard $(ECO_PLAN)/bench.patch)
ECO_FROZEN  := $(sort $(shell find rtl tb tests model -type f 2>/dev/null))
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

eco-source: $(ECO_SOURCE)/patched.txt
eco-synth:  $(ECO_DIR)/synth.v

# ---------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------
# The frozen RTL, testbench, cases and model are copied and patched, so
# that the release's own sources stay as they are.
$(ECO_SOURCE)/patched.txt: $(call stamp,$(ECO_FROZEN) $(ECO_PATCHES))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && find rtl tb tests model -type f | sort | xargs md5sum > patched.txt

$(ECO_RTL): $(ECO_SOURCE)/patched.txt

# ---------------------------------------------------------------------
# Unit benches and mutations of the patched copy
# ---------------------------------------------------------------------
# Lint, the stall counter bench and the release's unit benches, built
# and run inside the copy.
ECO_UNIT_THREADS ?= 4

.PHONY: eco-unit eco-mutants
eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE)/tb/unit OUT=$(abspath $(ECO_DIR))/unit THREADS=$(ECO_UNIT_THREADS) all

# Each mutation is applied to its own copy of the patched sources and run
# on the stall counter bench and the top case decoder_stall. The run fails
# on a survivor, on a mutation that does not apply and when the unmutated
# copy fails.
ECO_MUTANTS := $(ECO_DIR)/mutants

eco-mutants: eco-source
	THREADS=$(ECO_UNIT_THREADS) bash $(ECO_PLAN)/mutants.sh $(ECO_SOURCE) $(ECO_MUTANTS) $(ECO_PLAN)/mutations

# ---------------------------------------------------------------------
# Synthesis of the patched top
# ---------------------------------------------------------------------
$(ECO_DIR)/synth.v: $(call stamp,$(ECO_SOURCE)/patched.txt $(TOP_SDC) tools/synth_top.tcl $(TOP_LIBS) $(TOP_LEFS))
	@mkdir -p $(ECO_DIR)/reports
	$(call synthesize_top,stompbox_fec,$@,$(TOP_SDC),$(ECO_DIR)/reports,$(TOP_LIBS),$(TOP_LEFS),$(ECO_RTL)) \
	    2> $(ECO_DIR)/synth.log

clean-eco:
	rm -rf $(ECO_DIR) $(STAMPS)/$(ECO_DIR)

# ---------------------------------------------------------------------
# Cones and the layout change
# ---------------------------------------------------------------------
# The routed top of the release is the start database.
ECO_START   := $(TOP_DIR)/final.odb
ECO_LEFS    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(TOP_LEFS)


$(ECO_DIR)/cones.tcl: $(call stamp,$(ECO_DIR)/synth.v $(TOP_DIR)/final.v $(ECO_PLAN)/changed_registers.txt $(ECO_PLAN)/cones.py)
	python3 $(ECO_PLAN)/cones.py $(ECO_DIR)/synth.v $(TOP_DIR)/final.v $(ECO_PLAN)/changed_registers.txt $@ $(ECO_LEFS)

$(ECO_DIR)/final.odb: $(call stamp,$(ECO_START) $(TOP_DIR)/final.spef $(ECO_DIR)/cones.tcl $(TOP_FLOW) $(TOP_SHIFT_SDC) $(ECO_PLAN)/eco_top.tcl $(ECO_PLAN)/counter_clock.tcl flow/top/clock_report.tcl tools/net_layers.tcl)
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

eco-top: $(ECO_DIR)/final.gds

# ---------------------------------------------------------------------
# Own checks on the ECO's database
# ---------------------------------------------------------------------
# The same scripts as for the release top, pointed at the patched RTL, the
# ECO's layout and its sign-off run.
ECO_SCRIPTS := build/scripts/eco
ECO_SIGNOFF := build/signoff/stompbox_fec_eco

.PHONY: eco-checks
eco-checks:
	@status=0; \
	RTL_DIR=$(ECO_SOURCE)/rtl $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) fourstate || status=1; \
	TOP_BUILD=$(ECO_DIR) $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) scanshift-top || status=1; \
	$(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) HALO_LAYOUT=$(ECO_DIR)/final.odb halo || status=1; \
	TOP_BUILD=$(ECO_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF) $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) pulsewidth || status=1; \
	TOP_BUILD=$(ECO_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) $(MAKE) --no-print-directory SCRIPTS_DIR=$(ECO_SCRIPTS) flat-timing || status=1; \
	exit $$status

# ---------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ---------------------------------------------------------------------
# Both clocks, with scan and test mode off. The reference is the patched
# RTL, and the hints come from its synthesis.
ECO_EQUIVALENCE := build/scripts/eco/equivalence
ECO_LIBRARIES   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(TOP_LIBS))

.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_EQUIVALENCE)
	EQUIVALENCE_CLOCKS="clk_core clk_reg" EQUIVALENCE_CONSTANTS="scan_en: 0, test_mode: 0" EQUIVALENCE_BUDGET=1500 \
	    tools/equivalence.sh stompbox_fec $(abspath $(ECO_DIR)/final.v) $(ECO_EQUIVALENCE) $(abspath $(ECO_DIR)/reports/stages) \
	    "$(ECO_LIBRARIES)" 4 $(abspath $(ECO_RTL))

# Picture of the cells that the ECO added
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.odb
	ECO_DIR=$(ECO_DIR) ECO_START_DEF=$(TOP_DIR)/final.def QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit $(ECO_PLAN)/picture.tcl \
	    > $(ECO_DIR)/picture.log 2>&1
