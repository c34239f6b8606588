# =====================================================================
# views.tcl   lane abstract and timing view at one corner
# =====================================================================

# Each corner is written in a session of its own: with several corners
# loaded, every view would take the slow corner's clock-to-output.
set stage_corners $::env(VIEW_CORNER)
source flow/load.tcl
read_db $build_dir/final.odb

set views_dir $build_dir/views
file mkdir $views_dir

# ---------------------------------------------------------------------
# Constraints without the port driver
# ---------------------------------------------------------------------
# The model would count the driving cell of the clock port into every arc,
# so the views are timed from a run-time copy of the functional SDC without
# set_driving_cell.
set source [open $sdc_file]
set copy   [open $views_dir/fec_lane_views_$stage_corners.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $copy $line
    }
}
close $source
close $copy

set ::clock_tree_built 1
read_sdc $views_dir/fec_lane_views_$stage_corners.sdc
source $platform/setRC.tcl
read_spef $build_dir/final.spef

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
set view_name [dict get $view_corners $stage_corners]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name fec_lane_$view_name -cell_name fec_lane \
    $views_dir/fec_lane_$view_name.lib
if {$stage_corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/fec_lane.lef
}
