# =====================================================================
# global_place.tcl   monitor gate cells, global placement, scan chains
# =====================================================================

set stage_input build/stompbox_fec/grid.odb
set flow_level top
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Monitor gate flop and driver
# ---------------------------------------------------------------------
source flow/top/monitor_gate.tcl

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# Synthesis buffered its nets before any cell had a place. They are taken
# out so that the placer sees the logic alone, and repair buffers the
# placed nets again.
remove_buffers

# The placer makes room for the routes it sees at this stage, and the clock
# tree, repair and diodes add to them later, so it aims below full use.
global_placement -density $place_density -routability_driven \
    -routability_target_rc_metric $place_route_target

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
source flow/scan_stitch.tcl
isolate_gate_flop

# The stitched chains move the flops little, so one more pass settles them.
global_placement -density $place_density -routability_driven \
    -routability_target_rc_metric $place_route_target -incremental

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_slack.rpt

write_db  $build_dir/global.odb
write_def $build_dir/global.def
