# =====================================================================
# finish.tcl   final top database, netlist and extracted timing
# =====================================================================

set stage_input   build/stompbox_fec/eco.odb
set stage_corners {slow fast}
set stage_scenes  1
set flow_level top
source flow/load.tcl
source flow/top/clock_report.tcl
source flow/top/clock_paths.tcl
source flow/top/clock_trunk.tcl
source flow/top/parasitics.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ---------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------
# The timer sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef

report_top_clock $report_dir/final_tree.rpt
report_shared_clock $report_dir/final_shared_clock.rpt func_slow 20
report_lane_alignment $report_dir/final_lane_alignment.rpt $lane_exchange_tolerance $lane_pin_tolerance
# The lane branch is built mirrored, so a spread of its pins beyond the
# tolerance is a fault of the layout.
if {[regexp {FAIL} [exec cat $report_dir/final_lane_alignment.rpt]]} {
    error "lane clock pins spread beyond $lane_pin_tolerance ns: $report_dir/final_lane_alignment.rpt"
}
report_monitor_gate $report_dir/final_monitor_gate.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area                  > $report_dir/final_area.rpt
report_worst_slack -max -digits 3   > $report_dir/final_summary.rpt
report_tns -digits 3               >> $report_dir/final_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/final_summary.rpt
puts [exec cat $report_dir/final_summary.rpt $report_dir/final_area.rpt]
