# =====================================================================
# top_views.tcl   top abstract and timing view at one corner
# =====================================================================

# One corner a session, as for the lane, so that no view takes another
# corner's clock-to-output.
set flow_level    top
set stage_corners $::env(VIEW_CORNER)
source flow/load.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $build_dir}]
read_db $layout_dir/final.odb

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ---------------------------------------------------------------------
# Constraints without the port driver
# ---------------------------------------------------------------------
# The model would count the driving cell of each clock port into every
# arc, so the view is timed from a copy of the functional SDC without
# set_driving_cell.
set source [open $sdc_file]
set copy   [open $views_dir/stompbox_fec_views_$stage_corners.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views_dir/stompbox_fec_views_$stage_corners.sdc
source $platform/setRC.tcl
read_spef $layout_dir/final.spef

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
set view_name [lindex $corners [expr {[lsearch -exact $corners $stage_corners] + 3}]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name stompbox_fec_$view_name -cell_name stompbox_fec \
    $views_dir/stompbox_fec_$view_name.lib
if {$stage_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/stompbox_fec.lef
}
