# =====================================================================
# handoff.mk   hand-off views of both levels
# =====================================================================

include tools/handoff.mk

.PHONY: handoff handoff-check monitor-views revision-trial

HANDOFF      := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
VIEW_NAMES   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

handoff_views = $(addprefix $(HANDOFF)/$(1)/, $(1).gds $(1).lef \
                $(foreach view,$(VIEW_NAMES),$(1)_$(view).lib) \
                $(1).v $(1)_power.v $(foreach view,$(VIEW_NAMES),$(1)_$(view).spef) \
                $(1)_func.sdc $(1)_shift.sdc $(1)_spares.txt)
HANDOFF_FILES := $(call handoff_views,fec_lane) $(call handoff_views,stompbox_fec)

handoff: $(HANDOFF)/manifest.tsv
	@cat $<

# ---------------------------------------------------------------------
# Views of either level
# ---------------------------------------------------------------------
# Layout, netlist, typical parasitics and constraints are taken as the flow
# wrote them. The GDS is the last file that the flow writes for a level, so
# the netlist and the SPEF follow it. The netlist with supply pins and the
# list of spare cells are written from the routed database.
HANDOFF_DIR_fec_lane     := build/fec_lane
HANDOFF_DIR_stompbox_fec := build/stompbox_fec

# The slow and fast SPEF are those of the level's sign-off run, which must
# have read the level's final.def as it stands. The copy is redone on every
# call, so that a run folder that has gone or a layout that has changed
# since fails the hand-off.
SIGNOFF_DIR_fec_lane     ?= build/signoff/fec_lane
SIGNOFF_DIR_stompbox_fec ?= build/signoff/stompbox_fec
SIGNOFF_CORNERS          := slow_1p08V_125C fast_1p32V_m40C
FLOW_CORNER              := typ_1p20V_25C

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_DIR_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_DIR_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $(HANDOFF_DIR_$(1))/final.v $$@

$(HANDOFF)/$(1)/$(1)_$(FLOW_CORNER).spef: $(HANDOFF_DIR_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $(HANDOFF_DIR_$(1))/final.spef $$@

$(foreach corner,$(SIGNOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): \
        $(HANDOFF)/$(1)/$(1)_%.spef: scripts/handoff/parasitics.tcl scripts/signoff_layout.tcl FORCE
	tclsh scripts/handoff/parasitics.tcl $(SIGNOFF_DIR_$(1)) $(HANDOFF_DIR_$(1))/final.def $$* $$@

$(HANDOFF)/$(1)/$(1)_power.v: $(HANDOFF_DIR_$(1))/final.gds scripts/handoff/netlist.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	DATABASE=$(HANDOFF_DIR_$(1))/final.odb NETLIST=$$@ \
	    $$(call handoff_layout,scripts/handoff/netlist.tcl,$(HANDOFF_LOGS)/$(1)_netlist.log) > /dev/null

$(HANDOFF)/$(1)/$(1)_spares.txt: $(HANDOFF_DIR_$(1))/final.gds scripts/handoff/spares.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	DATABASE=$(HANDOFF_DIR_$(1))/final.odb SPARES=$$@ \
	    $$(call handoff_layout,scripts/handoff/spares.tcl,$(HANDOFF_LOGS)/$(1)_spares.log) > /dev/null

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_level,fec_lane))
$(eval $(call handoff_level,stompbox_fec))

# ---------------------------------------------------------------------
# Lane abstract and timing views
# ---------------------------------------------------------------------
$(HANDOFF)/fec_lane/fec_lane.lef: $(LANE_DIR)/views/fec_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fec_lane/fec_lane_%.lib: $(LANE_DIR)/views/fec_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------
# Top abstract and timing views
# ---------------------------------------------------------------------
# One corner a session, as for the lane. The abstract is written by the
# slow corner's session.
TOP_VIEWS_DIR := $(HANDOFF)/work
.PRECIOUS: $(TOP_VIEWS_DIR)/stompbox_fec_%.lib

$(TOP_VIEWS_DIR)/stompbox_fec_%.lib: $(HANDOFF_DIR_stompbox_fec)/final.gds scripts/handoff/top_views.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEWS_DIR=$(TOP_VIEWS_DIR) LAYOUT_DIR=$(HANDOFF_DIR_stompbox_fec) \
	    $(call handoff_layout,scripts/handoff/top_views.tcl,$(HANDOFF_LOGS)/stompbox_fec_views_$(firstword $(subst _, ,$*)).log) > /dev/null

$(TOP_VIEWS_DIR)/stompbox_fec.lef: $(TOP_VIEWS_DIR)/stompbox_fec_slow_1p08V_125C.lib
	@test -f $@ || { echo "handoff: $@ was not written by the slow corner's session" >&2; exit 1; }

$(HANDOFF)/stompbox_fec/stompbox_fec.lef: $(TOP_VIEWS_DIR)/stompbox_fec.lef
	cp $< $@

$(HANDOFF)/stompbox_fec/stompbox_fec_%.lib: $(TOP_VIEWS_DIR)/stompbox_fec_%.lib
	cp $< $@

# ---------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------
# The manifest gives each sign-off SPEF the run folder and the checksum of
# the layout that the run read, and so reads each level's folders.
HANDOFF_LEVELS := fec_lane stompbox_fec

$(HANDOFF)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff/manifest.tcl scripts/signoff_layout.tcl
	$(foreach level,$(HANDOFF_LEVELS),SIGNOFF_DIR_$(level)=$(SIGNOFF_DIR_$(level)) LAYOUT_DIR_$(level)=$(HANDOFF_DIR_$(level))) \
	    tclsh scripts/handoff/manifest.tcl $(HANDOFF) $@ $(HANDOFF_FILES)

# ---------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------
# Each abstract and timing view in a fresh session, one corner each, each
# GDS against its abstract, and each spare list against the spare
# components of the level's final DEF. CHECK_LEVELS, CHECK_LEF and
# CHECK_LIBERTY point the check at one level and at other files.
CHECK_LEVELS ?= fec_lane stompbox_fec
CHECK_FILES   = $(if $(CHECK_LEF),CHECK_LEF=$(CHECK_LEF)) $(if $(CHECK_LIBERTY),CHECK_LIBERTY=$(CHECK_LIBERTY))

# $(call spares_count,level)
spares_count = spares=$(HANDOFF)/$(1)/$(1)_spares.txt; \
    placed=$$(awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_g/' \
        $(HANDOFF_DIR_$(1))/final.def | wc -l); \
    listed=$$(grep -csE '^spare_g[0-9]+ +spare_g[0-9]+_' $$spares); \
    if [ -f $$spares ] && [ $$placed -gt 0 ] && [ "$$listed" = $$placed ]; then \
        echo "pass  $(1) spares view lists the $$placed spare instances of final.def"; \
    else \
        echo "FAIL  $(1) spares view lists $${listed:-no} spare instances, final.def holds $$placed ($$spares)"; status=1; \
    fi;

handoff-check: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF)/check
	@status=0; for level in $(CHECK_LEVELS); do \
	    for corner in slow typ fast; do \
	        log=$(HANDOFF)/check/$${level}_$$corner.log; \
	        LEVEL=$$level CORNER=$$corner HANDOFF_DIR=$(HANDOFF) TECH_LEF=$(HANDOFF_TECH) $(CHECK_FILES) \
	            timeout 900 openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	            scripts/handoff/read_back.tcl > $$log 2>&1 || status=1; \
	        grep -sE '^(FIGURE|FAIL|pass|info) ' $$log || { echo "FAIL  $$level $$corner gave no result ($$log)"; status=1; }; \
	    done; \
	    log=$(HANDOFF)/check/$${level}_gds.log; \
	    timeout 900 klayout -b -r scripts/handoff/gds_check.py -rd top=$$level \
	        -rd gds_file=$(HANDOFF)/$$level/$$level.gds \
	        -rd lef_file=$(or $(CHECK_LEF),$(HANDOFF)/$$level/$$level.lef) > $$log 2>&1 || status=1; \
	    grep -sE '^(FAIL|pass|info) ' $$log || { echo "FAIL  $$level GDS gave no result ($$log)"; status=1; }; \
	done; \
	$(foreach level,$(CHECK_LEVELS),$(call spares_count,$(level))) \
	exit $$status

# ---------------------------------------------------------------------
# Metal-only change trial
# ---------------------------------------------------------------------
# Revision bits 0 and 1 moved to their tie-high cells in metal on the
# routed top, a byte of 0x07 that no release uses, judged by the sign-off command's
# [frozen] table against the top's final layout, and the moved byte read
# back by the spare view.
REVISION_DIR := build/revision_bit

.PHONY: revision-trial
revision-trial: $(TOP_DIR)/final.gds eco/revision_bit/revision_bit.tcl
	@mkdir -p $(REVISION_DIR)
	$(call handoff_layout,eco/revision_bit/revision_bit.tcl,$(REVISION_DIR)/revision_bit.log) > /dev/null
	DATABASE=$(REVISION_DIR)/final.odb SPARES=$(REVISION_DIR)/stompbox_fec_spares.txt \
	    $(call handoff_layout,scripts/handoff/spares.tcl,$(REVISION_DIR)/spares.log) > /dev/null
	grep -A2 '^Revision byte' $(REVISION_DIR)/stompbox_fec_spares.txt
	@grep -A2 '^Revision byte' $(REVISION_DIR)/stompbox_fec_spares.txt | grep -qw 0x07 \
	    || { echo "revision-trial: the moved byte does not read 0x07"; exit 1; }
	signoff run signoff/stompbox_fec_revision.toml --only frozen --out build/signoff/stompbox_fec_revision

# ---------------------------------------------------------------------
# Process monitor views
# ---------------------------------------------------------------------
# The Liberty views are written again into a scratch folder and compared
# with the committed ones, the abstract's pins are held to the west edge,
# and the Liberty's arcs are compared with the edges of the monitor's
# behavioural model.
MONITOR_CHECK := $(HANDOFF)/monitor

monitor-views:
	@rm -rf $(MONITOR_CHECK) && mkdir -p $(MONITOR_CHECK)/liberty $(MONITOR_CHECK)/simulation
	@status=0; \
	(cd $(MONITOR_CHECK)/liberty && tclsh $(CURDIR)/views/process_monitor_liberty.tcl) || status=1; \
	for view in $(VIEW_NAMES); do \
	    if cmp -s $(MONITOR_CHECK)/liberty/process_monitor_$$view.lib views/process_monitor_$$view.lib; then \
	        echo "pass  process_monitor_$$view.lib is what its generator writes"; \
	    else \
	        echo "FAIL  process_monitor_$$view.lib differs from what its generator writes"; status=1; \
	    fi; \
	done; \
	(cd $(MONITOR_CHECK)/simulation && timeout 600 $(handoff_simulate) \
	    $(CURDIR)/tb/models/process_monitor_model.sv $(CURDIR)/scripts/handoff/monitor_arcs_tb.sv \
	    --top monitor_arcs_tb > edges.log 2>&1) || status=1; \
	for liberty in $(or $(MONITOR_LIBERTY),$(foreach view,$(VIEW_NAMES),views/process_monitor_$(view).lib)); do \
	    MONITOR_LEF=$(or $(MONITOR_LEF),views/process_monitor.lef) MONITOR_LIBERTY=$$liberty \
	        tclsh scripts/handoff/monitor_views.tcl $(MONITOR_CHECK)/simulation/edges.log || status=1; \
	done; exit $$status
