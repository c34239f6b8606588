# =====================================================================
# settings.tcl   top level layout settings by stage
# =====================================================================

# ---------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------
set design                stompbox_fec
set build_dir             build/stompbox_fec
set report_dir            $build_dir/reports
set view_dir              build/fec_lane/views
set sdc_file              constraints/stompbox_fec_func.sdc

set kit                   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform              $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's LEF views are the ones that sign-off reads the layout with,
# so the layout takes its via rules from them too. The platform has no view
# of the map bank, which comes from the kit.
set tech_lef              $platform/lef/sg13g2_tech.lef
set cell_lef              $platform/lef/sg13g2_stdcell.lef
set lane_master           fec_lane
set map_master            RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_master           RM_IHPSG13_1P_1024x64_c2_bm_bist
set monitor_master        process_monitor
set macro_lefs   [list \
    $kit/sg13g2_sram/lef/$map_master.lef \
    $view_dir/$lane_master.lef \
    views/$monitor_master.lef]

# name   standard cells                 SRAMs                lane and monitor
set corners {
    slow   sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C   slow_1p08V_125C
    typ    sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C     typ_1p20V_25C
    fast   sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C   fast_1p32V_m40C
}
# The cells' Liberty is the platform's, the one that sign-off times with.
foreach {name cell_corner sram_corner view_corner} $corners {
    set ${name}_libs [list \
        $platform/lib/$cell_corner.lib \
        $kit/sg13g2_sram/lib/${map_master}_$sram_corner.lib \
        $view_dir/${lane_master}_$view_corner.lib \
        views/${monitor_master}_$view_corner.lib]
}
set shift_sdc_file        constraints/stompbox_fec_shift.sdc

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
set site_name             CoreSite
set utilization           0.53
set aspect_ratio          1.6
# The outline was frozen at RTL freeze with a band of 68 rows, and the die
# area goal holds it there. Cells added since then raise the band's
# utilization instead of the outline.
set band_rows             68
set core_margin_x         3.84
set core_margin_y         3.78
set lane_channel          20.16
set lane_halo             10.08
# The band's rows end two rows under the lanes, which stand 2.52 um under
# the place that the outline's halo gives them (specification 13.1).
set lane_row_clearance    7.56
set port_rows             1
set map_orientation       MX
set map_halo              10.08
set map_gap               20.16
set monitor_halo          20.0
set monitor_gating_cell   sg13g2_and2_2
set monitor_test_inverter sg13g2_inv_1
set monitor_state_buffer  sg13g2_buf_2
set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3
set pin_width             0.20
set pin_depth             1.00
set pin_pitch             2.88

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
set core_scan_chains      5
set scan_chain_plan       [list clk_core $core_scan_chains clk_reg 1]
set scan_chain_limit      800
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
# Sixteen groups of one scan flop in two lines: the lower east of the map
# banks, the upper across the band. Both keep clear of the columns where
# global routing overflowed in release 2.1, so that a later metal change
# does not have to route into them. The upper line also keeps clear of 900
# to 1,000 um, where the neck's overflow reached its group in the first
# layouts with spares.
set spare_flops_per_group 1
# fraction of the band's rows, groups, further columns kept clear
set spare_lines {
    0.20 8 {}
    0.70 8 {{900.0 1000.0}}
}
set spare_clear_columns   {{800.0 900.0} {1050.0 1200.0} {1400.0 1500.0}}
set spare_column_clearance 40.0
# Cell density round each group, and the margin that it covers
set spare_margin_density 20
set spare_group_margin 20.0
set spare_groups          16
set spare_reach           300.0

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
set rail_width            0.44
set topmetal1_width       2.20
set topmetal1_lane_straps 12
set channel_strap_gap     3.00
set topmetal2_width       4.00
set topmetal2_pitch       128.00
set topmetal2_offset      50.00
set topmetal2_spacing     60.00
set map_metal5_width      2.00
set map_metal5_pitch      64.00
set map_metal5_offset     30.00
set map_metal5_spacing    4.00
set monitor_strap_width   8.00
set monitor_strap_pitch   40.00
set monitor_strap_offset  21.00

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree's clusters too.
set clock_root_buffer     sg13g2_buf_16
set clock_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size    8
# The leaves drive at most eight register clock pins, which a two-drive
# buffer serves; larger leaves took a third of the clock network's power.
set clock_leaf_buffer     sg13g2_buf_2
set clock_skew_limit      0.15
set bank_clock_buffer     sg13g2_buf_8
set bank_clock_lead       1.0
set bank_clock_step       0.15
set clock_delay_cell      sg13g2_buf_4
# Hand-built upper levels of clk_core (clock_trunk.tcl): the lane branch's
# buffers, and the band trunk's cell, first length and stage pitch. The
# trunk stands outside the column at x = 1,450 to 1,550 um, where the
# dispatcher's buses cross the band and global routing is crowded.
set lane_clock_buffer     sg13g2_buf_16
set lane_pin_tolerance    0.030
set lane_exchange_tolerance 0.10
# On the routed layout the branch's root is sized down to save power
# (eco.tcl).
set lane_clock_routed_cell sg13g2_buf_8
# Lane budgets held on the routed layout (clock_trunk.tcl): the lane bus
# inputs' hold share and the core reset's path to the lanes.
set lane_hold_share       0.070
set lane_input_budget     4.00
set lane_hold_cell        sg13g2_dlygate4sd1_1
set reset_slew_limit      0.40
set reset_buffer_sizes    {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8}
set trunk_buffer          sg13g2_buf_4
set trunk_stages          6
set trunk_pitch           8.0
set trunk_column          {1450.0 1550.0}
set trunk_column_clearance 20.0
# The clock gates' tap lies this many trunk stages ahead of the band's tap
# at first; gated groups are balanced to within the tolerance. The tap
# moves at most four stages ahead, as in release 2.2. Each further stage
# takes 0.13 ns from every gate's enable path, and at the fifth the bank
# interface gate's enable kept 0.42 ns of setup at sign-off. A group left
# trailing is brought in by the routed stage's trim (clock_trim.tcl).
set gate_tap_stages       3
set gate_tap_stages_limit 4
set clock_gate_tolerance  0.035
set gate_delay_cell       sg13g2_buf_2
# The routed layout's clock is tuned again on extracted wires in up to
# this many rounds.
set clock_eco_rounds      3

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
set setup_margin          0.10
# The routed stages time the slow corner with the extracted capacitance
# scaled by 1.12 and the fast corner by 0.88, as sign-off's SPEF gives them.
# Read at nominal, wire-dominated paths came out 0.3 ns better than at
# sign-off.
set slow_cap_scale        1.12
set fast_cap_scale        0.88
# Slack that the routed stage repairs for on those scaled extractions: the
# top's targets of +0.552 ns setup and +0.050 ns hold at sign-off, each with
# some room for the changes that routing the repaired nets makes.
set eco_setup_margin      0.62
set eco_hold_margin       0.08
set hold_margin           0.03
set hold_uncertainty      0.05
set flat_port_margin      0.05

# ---------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------
set signal_layers         Metal2-TopMetal1
set clock_layers          Metal3-TopMetal1
set lane_bus_layers       Metal4-TopMetal1
set long_net_span         300.0
# The target equals the band's use (0.64 at the floorplan), so that the
# placer spreads the logic evenly. Above the use it packed the aligner's
# window logic into a column at x = 1,100 to 1,300 um, and global routing
# overflowed there.
set place_density         0.64
set place_route_target    0.90
set picture_placed_width  1200
set picture_placed_height 420
set picture_routed_width  720
set diode_cell            sg13g2_antennanp
set route_adjust_metal2   0.65
set route_adjust_metal3   0.50
set route_adjust_upper    0.15
set route_iterations      50
set route_repair_rounds   10
set antenna_margin        10
set diode_reach           20.0
set port_buffer           sg13g2_buf_4
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
}
