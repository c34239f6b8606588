# =====================================================================
# detail_route.tcl   detailed route and fill
# =====================================================================

set stage_input   build/fec_lane/groute.odb
set stage_corners {slow fast}
set stage_scenes  1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
check_antennas -report_file $report_dir/antenna_routed.rpt

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------
# Routed timing on estimated wires
# ---------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3   > $report_dir/routed_summary.rpt
report_tns -digits 3               >> $report_dir/routed_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/routed_summary.rpt
puts [exec cat $report_dir/routed_summary.rpt]

write_db  $build_dir/routed.odb
write_def $build_dir/routed.def
