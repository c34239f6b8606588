# =====================================================================
# top.mk   build stages of the top level
# =====================================================================

include tools/top.mk

.PHONY: synth-top floorplan-top scan-top spares-top grid-top global-top place-top \
        route-demand-top cts-top groute-top route-top eco-top finish-top check-top check-spares-top picture-top clean-top

# ---------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------
TOP_DIR    := build/stompbox_fec
TOP_RTL    := rtl/common/reset_synchronizer.sv rtl/common/bit_synchronizer.sv \
              rtl/common/clocked_reset_synchronizer.sv rtl/common/cleared_bit_synchronizer.sv \
              rtl/common/clock_gate.sv rtl/common/sram_map_bank.sv \
              rtl/top/input_skid_buffer.sv rtl/top/marker_correlator.sv \
              rtl/top/burst_aligner.sv rtl/top/realign_shifter.sv \
              rtl/top/lane_dispatcher.sv rtl/top/register_bridge.sv \
              rtl/top/control_registers.sv rtl/top/monitor_control.sv \
              rtl/top/stompbox_fec.sv
TOP_SDC    := constraints/stompbox_fec_func.sdc
TOP_SHIFT_SDC := constraints/stompbox_fec_shift.sdc
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MAP_MASTER := RM_IHPSG13_1P_256x32_c2_bm_bist

# The lane's routed views, written by its own flow
LANE_VIEW_LEF := $(LANE_DIR)/views/fec_lane.lef
TOP_FLOW   := flow/top/settings.tcl flow/load.tcl $(TOP_SDC) $(LANE_VIEW_LEF) \
              $(LANE_DIR)/views/fec_lane_slow_1p08V_125C.lib $(LANE_DIR)/views/fec_lane_fast_1p32V_m40C.lib \
              views/process_monitor.lef views/process_monitor_slow_1p08V_125C.lib \
              views/process_monitor_fast_1p32V_m40C.lib
TOP_LIBS   := $(KIT)/sg13g2_sram/lib/$(MAP_MASTER)_slow_1p08V_125C.lib \
              $(LANE_DIR)/views/fec_lane_slow_1p08V_125C.lib \
              views/process_monitor_slow_1p08V_125C.lib
TOP_LEFS   := $(KIT)/sg13g2_sram/lef/$(MAP_MASTER).lef \
              $(LANE_VIEW_LEF) \
              views/process_monitor.lef

synth-top:        $(TOP_DIR)/synth.v
floorplan-top:    $(TOP_DIR)/floorplan.odb
scan-top:         $(TOP_DIR)/scan.odb
spares-top:       $(TOP_DIR)/spares.odb
grid-top:         $(TOP_DIR)/grid.odb
global-top:       $(TOP_DIR)/global.odb
place-top:        $(TOP_DIR)/placed.odb
route-demand-top: $(TOP_DIR)/global_route.guide
cts-top:          $(TOP_DIR)/cts.odb
groute-top:       $(TOP_DIR)/groute.odb
route-top:        $(TOP_DIR)/routed.odb
eco-top:          $(TOP_DIR)/eco.odb
finish-top:       $(TOP_DIR)/final.gds

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# The lanes, the monitor and the map banks enter as cells of their Liberty
# views, so their RTL is left out here.
$(TOP_DIR)/synth.v: $(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TOP_LIBS) $(TOP_LEFS))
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

$(TOP_DIR)/scan.odb: $(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/scan_swap.tcl)
	FLOW_LEVEL=top $(call layout,flow/scan_swap.tcl,$(TOP_DIR)/scan_swap.log)

$(TOP_DIR)/spares.odb: $(call stamp,$(TOP_DIR)/scan.odb $(TOP_FLOW) flow/spare_cells.tcl)
	FLOW_LEVEL=top $(call layout,flow/spare_cells.tcl,$(TOP_DIR)/spare_cells.log)

$(TOP_DIR)/grid.odb: $(call stamp,$(TOP_DIR)/spares.odb $(TOP_FLOW) flow/top/power_grid.tcl)
	$(call layout,flow/top/power_grid.tcl,$(TOP_DIR)/power_grid.log)

$(TOP_DIR)/global.odb: $(call stamp,$(TOP_DIR)/grid.odb $(TOP_FLOW) flow/top/global_place.tcl flow/top/monitor_gate.tcl flow/scan_stitch.tcl)
	$(call layout,flow/top/global_place.tcl,$(TOP_DIR)/global_place.log)

$(TOP_DIR)/placed.odb: $(call stamp,$(TOP_DIR)/global.odb $(TOP_FLOW) flow/top/detail_place.tcl)
	$(call layout,flow/top/detail_place.tcl,$(TOP_DIR)/detail_place.log)

# Routing demand through the band, read from a global route of the placed top
$(TOP_DIR)/global_route.guide: $(call stamp,$(TOP_DIR)/placed.odb $(TOP_FLOW) flow/top/route_demand.tcl)
	$(call layout,flow/top/route_demand.tcl,$(TOP_DIR)/route_demand.log)
	grep -A11 -m1 'Final congestion report' $(TOP_DIR)/route_demand.log > $(TOP_DIR)/reports/routing_demand.rpt
	cat $(TOP_DIR)/reports/routing_demand.rpt

$(TOP_DIR)/cts.odb: $(call stamp,$(TOP_DIR)/placed.odb $(TOP_FLOW) $(TOP_SHIFT_SDC) flow/top/cts.tcl flow/top/clock_report.tcl flow/top/clock_trunk.tcl flow/top/clock_paths.tcl flow/bank_clock.tcl)
	$(call layout,flow/top/cts.tcl,$(TOP_DIR)/cts.log)

$(TOP_DIR)/groute.odb: $(call stamp,$(TOP_DIR)/cts.odb $(TOP_FLOW) $(TOP_SHIFT_SDC) flow/top/global_route.tcl flow/top/clock_report.tcl flow/top/clock_trunk.tcl flow/top/clock_paths.tcl flow/bank_clock.tcl \
                                 tools/net_layers.tcl tools/clock_balance.tcl)
	$(call layout,flow/top/global_route.tcl,$(TOP_DIR)/global_route.log)

$(TOP_DIR)/routed.odb: $(call stamp,$(TOP_DIR)/groute.odb $(TOP_FLOW) $(TOP_SHIFT_SDC) flow/top/detail_route.tcl)
	$(call layout,flow/top/detail_route.tcl,$(TOP_DIR)/detail_route.log)

$(TOP_DIR)/eco.odb: $(call stamp,$(TOP_DIR)/routed.odb $(TOP_FLOW) $(TOP_SHIFT_SDC) flow/top/eco.tcl flow/top/parasitics.tcl flow/top/clock_report.tcl flow/top/clock_trunk.tcl flow/top/clock_trim.tcl flow/bank_clock.tcl)
	$(call layout,flow/top/eco.tcl,$(TOP_DIR)/eco.log)

$(TOP_DIR)/final.odb: $(call stamp,$(TOP_DIR)/eco.odb $(TOP_FLOW) $(TOP_SHIFT_SDC) flow/top/finish.tcl flow/top/parasitics.tcl flow/top/clock_report.tcl flow/top/clock_trunk.tcl flow/top/clock_paths.tcl flow/bank_clock.tcl)
	$(call layout,flow/top/finish.tcl,$(TOP_DIR)/finish.log)

# The lanes' own layout and the kit's cell and bank layouts replace their
# LEF views in the stream. The monitor is a black box and stays empty. The
# reader finds relative paths from the DEF's folder, so all are absolute.
TOP_GDS_INPUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(KIT)/sg13g2_sram/gds/$(MAP_MASTER).gds \
                  $(LANE_DIR)/final.gds
TOP_GDS_LEFS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(KIT)/sg13g2_sram/lef/$(MAP_MASTER).lef \
                  $(LANE_VIEW_LEF) views/process_monitor.lef

$(TOP_DIR)/final.gds: $(call stamp,$(TOP_DIR)/final.odb flow/top/merge_gds.py $(TOP_GDS_INPUTS))
	klayout -b -r flow/top/merge_gds.py \
	    -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ -rd top=stompbox_fec \
	    -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    -rd lef_files=$(subst $(space),$(comma),$(abspath $(TOP_GDS_LEFS))) \
	    -rd cell_gds_files=$(subst $(space),$(comma),$(abspath $(TOP_GDS_INPUTS))) \
	    -rd black_boxes=process_monitor \
	    > $(TOP_DIR)/merge_gds.log 2>&1

# ---------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------
# Floorplan and scan targets of the placed top
check-top: $(TOP_DIR)/placed.odb
	openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/top/check_floorplan.tcl \
	    2>&1 | tee $(TOP_DIR)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Spare groups of the top before placement, for CI, which does not place it
check-spares-top: $(TOP_DIR)/spares.odb
	FLOW_LEVEL=top CHECK_DEF=$(TOP_DIR)/spares.def openroad -no_init -no_splash -threads $(LAYOUT_THREADS) \
	    -exit flow/check_spares.tcl 2>&1 | tee $(TOP_DIR)/check_spares.log; test $${PIPESTATUS[0]} -eq 0

picture-top: $(TOP_DIR)/placed.odb $(TOP_DIR)/final.odb
	FLOW_LEVEL=top PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
	    -threads $(LAYOUT_THREADS) -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	FLOW_LEVEL=top PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
	    -threads $(LAYOUT_THREADS) -exit flow/picture.tcl >> $(TOP_DIR)/picture.log 2>&1
	FLOW_LEVEL=top PICTURE_STAGE=congestion QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash \
	    -threads $(LAYOUT_THREADS) -exit flow/picture.tcl >> $(TOP_DIR)/picture.log 2>&1

clean-top:
	rm -rf $(TOP_DIR) $(STAMPS)/$(TOP_DIR)
