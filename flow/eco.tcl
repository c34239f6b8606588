# =====================================================================
# eco.tcl   timing repair on extracted wires of the routed lane
# =====================================================================

set stage_input   build/fec_lane/routed.odb
set stage_corners {slow fast}
set stage_scenes  1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------
# Extraction reads the register tree's skew about three times the estimate,
# so the last hold misses show only here. The timer sees the extracted wires
# only once the SPEF is read back.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef  $build_dir/routed.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------------
# Route the changes and fill again
# ---------------------------------------------------------------------
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
check_antennas -report_file $report_dir/antenna_eco.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $build_dir/eco.odb
