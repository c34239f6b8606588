# =====================================================================
# settings.tcl   lane layout settings by stage
# =====================================================================

# ---------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------
set design      fec_lane
set build_dir   build/fec_lane
set report_dir  $build_dir/reports
set sdc_file    constraints/fec_lane_func.sdc

set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's LEF views are the ones that sign-off reads the layout with,
# so the layout takes its via rules from them too.
set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_lefs  [list $platform/lef/$bank_master.lef]
# The cells' Liberty is the platform's, the one that sign-off times with.
# The bank's is the kit's, which sign-off's copy of the platform's equals.
set slow_libs   [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib]
set typ_libs    [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${bank_master}_typ_1p20V_25C.lib]
set fast_libs   [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib]
set shift_sdc_file constraints/fec_lane_shift.sdc

# Names of the lane's timing views, after the cell library's corners
set view_corners {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m40C
}

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
set site_name          CoreSite

# The top's 1.6:1 outline sets the lane width: four lanes in a row along its
# north edge need 729.36 um each (specification section 10), more than the
# cells at 53% would take.
# The floorplan rounds it down to the site grid.
set lane_die_width     729.36
set core_margin_x      3.84
set core_margin_y      3.78
set bank_orientation   R270
set bank_gap           3.78
set bank_halo          10.08
set pin_layer          Metal4
set pin_width          0.20
set pin_depth          1.00
set pin_pitch          2.88

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
set scan_chains        5
set scan_chain_plan    [list clk_core $scan_chains]
set scan_chain_limit   800
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
# Ten groups of two scan flops, one at each tenth of the logic column's
# height, keep every cell within the reach (Manhattan) of a group.
set spare_flops_per_group 2
# fraction of the rows' height, groups, further columns kept clear
set spare_lines {
    0.05 1 {}  0.15 1 {}  0.25 1 {}  0.35 1 {}  0.45 1 {}
    0.55 1 {}  0.65 1 {}  0.75 1 {}  0.85 1 {}  0.95 1 {}
}
set spare_clear_columns {}
set spare_column_clearance 0.0
# Cell density round each group, and the margin that it covers
set spare_margin_density 30
set spare_group_margin 10.0
set spare_groups       10
set spare_reach        300.0

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
set rail_width         0.44
set metal5_width       0.80
set metal5_pitch       75.60
set metal5_offset      38.89
set topmetal1_width    2.20
set topmetal1_pitch    75.60
set topmetal1_offset   13.60

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree's clusters too.
set clock_root_buffer  sg13g2_buf_16
set clock_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
# The leaves drive at most eight register clock pins, which a two-drive
# buffer serves. Left to the tree builder, the lane's leaves came out larger
# and its clock network drew a tenth more once the spare flops joined it.
set clock_leaf_buffer  sg13g2_buf_2
set clock_skew_limit   0.15
set bank_clock_buffer  sg13g2_buf_8
set bank_clock_lead    1.20
set bank_clock_step    0.15
set clock_delay_cell   sg13g2_buf_4

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
set setup_margin       0.10
set hold_margin        0.10

# ---------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------
set signal_layers      Metal2-Metal5
set clock_layers       Metal3-Metal5
set place_density      0.60
set picture_placed_width  320
set picture_placed_height 0
set picture_routed_width  300
set diode_cell         sg13g2_antennanp
set antenna_margin     10
set route_adjust_metal2 0.65
set route_adjust_metal3 0.50
set route_adjust_upper  0.15
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
