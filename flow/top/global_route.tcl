# =====================================================================
# global_route.tcl   band routing demand of the placed top
# =====================================================================

set stage_input build/stompbox_fec/placed.odb
source flow/top/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------
# Metal2 and Metal3 keep room for pin access and the detailed router.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15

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
