# =====================================================================
# global_place.tcl   global placement and scan stitching
# =====================================================================

set stage_input build/fec_lane/grid.odb
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
global_placement -density $place_density

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
source flow/scan_stitch.tcl

# The stitched chains move the flops little, so one more pass settles them.
global_placement -density $place_density -incremental

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_slack.rpt

write_db  $build_dir/global.odb
write_def $build_dir/global.def
