# =====================================================================
# top.mk   build stages of the top level
# =====================================================================

include tools/top.mk

.PHONY: views-top synth-top floorplan-top scan-top grid-top global-top place-top \
        route-demand-top check-top picture-top clean-top

# ---------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------
TOP_DIR    := build/stompbox_fec
TOP_VIEWS  := $(TOP_DIR)/views
TOP_RTL    := rtl/common/reset_synchronizer.sv rtl/common/bit_synchronizer.sv \
              rtl/common/clock_gate.sv rtl/common/sram_map_bank.sv \
              rtl/top/input_skid_buffer.sv rtl/top/marker_correlator.sv \
              rtl/top/burst_aligner.sv rtl/top/realign_shifter.sv \
              rtl/top/lane_dispatcher.sv rtl/top/register_bridge.sv \
              rtl/top/control_registers.sv rtl/top/monitor_control.sv \
              rtl/top/stompbox_fec.sv
TOP_SDC    := constraints/stompbox_fec_func.sdc
TOP_FLOW   := flow/top/settings.tcl flow/top/load.tcl $(TOP_SDC)
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MAP_MASTER := RM_IHPSG13_1P_256x32_c2_bm_bist
LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_LIBS  := $(patsubst %,$(TOP_VIEWS)/fec_lane_%.lib,$(LANE_CORNERS))
TOP_LIBS   := $(KIT)/sg13g2_sram/lib/$(MAP_MASTER)_slow_1p08V_125C.lib \
              $(TOP_VIEWS)/fec_lane_slow_1p08V_125C.lib \
              views/process_monitor_slow_1p08V_125C.lib
TOP_LEFS   := $(KIT)/sg13g2_sram/lef/$(MAP_MASTER).lef \
              $(TOP_VIEWS)/fec_lane.lef \
              views/process_monitor.lef

views-top:        $(TOP_VIEWS)/fec_lane.lef $(LANE_LIBS)
synth-top:        $(TOP_DIR)/synth.v
floorplan-top:    $(TOP_DIR)/floorplan.odb
scan-top:         $(TOP_DIR)/scan.odb
grid-top:         $(TOP_DIR)/grid.odb
global-top:       $(TOP_DIR)/global.odb
place-top:        $(TOP_DIR)/placed.odb
route-demand-top: $(TOP_DIR)/global_route.guide

# ---------------------------------------------------------------------
# Lane views
# ---------------------------------------------------------------------
# The lane's timing views are written from its own constraints without the
# driving cell, which would otherwise be counted into every arc.
$(TOP_VIEWS)/fec_lane_views.sdc: $(call stamp,constraints/fec_lane_func.sdc)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/fec_lane_func.sdc > $@

# Each corner is written in a session of its own, the slow one with the abstract.
$(TOP_VIEWS)/fec_lane_slow_1p08V_125C.lib $(TOP_VIEWS)/fec_lane.lef &: \
        $(call stamp,build/fec_lane/placed.odb $(TOP_VIEWS)/fec_lane_views.sdc flow/top/settings.tcl flow/top/lane_views.tcl)
	VIEW_CORNER=slow $(call layout,flow/top/lane_views.tcl,$(TOP_VIEWS)/lane_views_slow.log)

$(TOP_VIEWS)/fec_lane_typ_1p20V_25C.lib: \
        $(call stamp,build/fec_lane/placed.odb $(TOP_VIEWS)/fec_lane_views.sdc flow/top/settings.tcl flow/top/lane_views.tcl)
	VIEW_CORNER=typ $(call layout,flow/top/lane_views.tcl,$(TOP_VIEWS)/lane_views_typ.log)

$(TOP_VIEWS)/fec_lane_fast_1p32V_m40C.lib: \
        $(call stamp,build/fec_lane/placed.odb $(TOP_VIEWS)/fec_lane_views.sdc flow/top/settings.tcl flow/top/lane_views.tcl)
	VIEW_CORNER=fast $(call layout,flow/top/lane_views.tcl,$(TOP_VIEWS)/lane_views_fast.log)

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# The lanes, the monitor and the map banks enter as cells of their Liberty
# views, so their RTL is left out here.
$(TOP_DIR)/synth.v: $(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_VIEWS)/fec_lane_slow_1p08V_125C.lib $(TOP_VIEWS)/fec_lane.lef)
	@mkdir -p $(TOP_DIR)/reports
	$(call synthesize_top,stompbox_fec,$@,$(TOP_SDC),$(TOP_DIR)/reports,$(TOP_LIBS),$(TOP_LEFS),$(TOP_RTL)) \
	    2> $(TOP_DIR)/synth.log
	awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf|tie)/ {cells += $$1} END {print "logic cells, buffers and ties aside:", cells}' \
	    $(TOP_DIR)/reports/synth_cells.rpt | tee $(TOP_DIR)/reports/logic_cells.rpt

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
$(TOP_DIR)/floorplan.odb: $(call stamp,$(TOP_DIR)/synth.v $(TOP_FLOW) flow/top/floorplan.tcl flow/top/place_macros.tcl flow/top/monitor_keepout.tcl flow/top/place_pins.tcl)
	$(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/scan.odb: $(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/top/scan_swap.tcl)
	$(call layout,flow/top/scan_swap.tcl,$(TOP_DIR)/scan_swap.log)

$(TOP_DIR)/grid.odb: $(call stamp,$(TOP_DIR)/scan.odb $(TOP_FLOW) flow/top/power_grid.tcl)
	$(call layout,flow/top/power_grid.tcl,$(TOP_DIR)/power_grid.log)

$(TOP_DIR)/global.odb: $(call stamp,$(TOP_DIR)/grid.odb $(TOP_FLOW) flow/top/global_place.tcl flow/top/scan_stitch.tcl)
	$(call layout,flow/top/global_place.tcl,$(TOP_DIR)/global_place.log)

$(TOP_DIR)/placed.odb: $(call stamp,$(TOP_DIR)/global.odb $(TOP_FLOW) flow/top/detail_place.tcl)
	$(call layout,flow/top/detail_place.tcl,$(TOP_DIR)/detail_place.log)

# Routing demand through the band, read from a global route of the placed top
$(TOP_DIR)/global_route.guide: $(call stamp,$(TOP_DIR)/placed.odb $(TOP_FLOW) flow/top/global_route.tcl)
	$(call layout,flow/top/global_route.tcl,$(TOP_DIR)/global_route.log)
	grep -A11 -m1 'Final congestion report' $(TOP_DIR)/global_route.log > $(TOP_DIR)/reports/routing_demand.rpt
	cat $(TOP_DIR)/reports/routing_demand.rpt

# ---------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------
# Floorplan and scan targets of the placed top
check-top: $(TOP_DIR)/placed.odb
	openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/top/check_floorplan.tcl \
	    2>&1 | tee $(TOP_DIR)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

picture-top: $(TOP_DIR)/placed.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit \
	    flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1

clean-top:
	rm -rf $(TOP_DIR) $(STAMPS)/$(TOP_DIR)
