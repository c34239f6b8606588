# =====================================================================
# route_demand.tcl   band routing demand of the placed top
# =====================================================================

set stage_input build/stompbox_fec/placed.odb
set flow_level top
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access and the detailed router.
set_global_routing_layer_adjustment Metal2    $route_adjust_metal2
set_global_routing_layer_adjustment Metal3    $route_adjust_metal3
set_global_routing_layer_adjustment Metal4    $route_adjust_upper
set_global_routing_layer_adjustment Metal5    $route_adjust_upper
set_global_routing_layer_adjustment TopMetal1 $route_adjust_upper

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
global_route -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3  > $report_dir/routed_summary.rpt
report_tns -digits 3              >> $report_dir/routed_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/routed_summary.rpt
puts [exec cat $report_dir/routed_summary.rpt]

write_guides $build_dir/global_route.guide
