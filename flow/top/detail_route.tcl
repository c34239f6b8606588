# =====================================================================
# detail_route.tcl   top detailed route and fill
# =====================================================================

set stage_input   build/stompbox_fec/groute.odb
set stage_corners {slow fast}
set stage_scenes  1
set flow_level top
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

write_db  $build_dir/routed.odb
write_def $build_dir/routed.def
