# =====================================================================
# settings.tcl   top level layout settings by stage
# =====================================================================

# ---------------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------------
set design       stompbox_fec
set build_dir    build/stompbox_fec
set report_dir   $build_dir/reports
set view_dir     $build_dir/views
set sdc_file     constraints/stompbox_fec_func.sdc

set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set lane_master  fec_lane
set map_master   RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_master  RM_IHPSG13_1P_1024x64_c2_bm_bist
set monitor_master process_monitor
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
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${map_master}_slow_1p08V_125C.lib \
    $view_dir/${lane_master}_slow_1p08V_125C.lib \
    views/${monitor_master}_slow_1p08V_125C.lib]

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
set site_name          CoreSite
set utilization        0.53
set aspect_ratio       1.6
set core_margin_x      3.84
set core_margin_y      3.78
set lane_channel       20.16
set lane_halo          10.08
set map_orientation    MX
set map_halo           10.08
set map_gap            20.16
set monitor_halo       20.0
set monitor_pin_window 4.0
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_width          0.20
set pin_depth          1.00
set pin_pitch          2.88

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
set core_scan_chains   4
set scan_chain_limit   800
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
set rail_width         0.44
set topmetal1_width    2.20
set topmetal1_pitch    75.60
set topmetal1_offset   13.60
set topmetal2_width    4.00
set topmetal2_pitch    128.00
set topmetal2_offset   50.00
set topmetal2_spacing  60.00
set map_metal5_width   2.00
set map_metal5_pitch   64.00
set map_metal5_offset  30.00
set map_metal5_spacing 4.00
set monitor_strap_width  8.00
set monitor_strap_pitch  40.00
set monitor_strap_offset 21.00

# ---------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------
set signal_layers      Metal2-TopMetal1
set clock_layers       Metal3-TopMetal1
set place_density      0.60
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
