# =====================================================================
# global_route.tcl   port diodes, global route, repair and antennas
# =====================================================================

set stage_input   build/fec_lane/cts.odb
set stage_corners {slow fast}
set stage_scenes  1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Port diodes
# ---------------------------------------------------------------------
# The lane's abstract carries no antenna values, so the top's wires into its
# inputs go unchecked there. Each input therefore gets its own diode next to
# its pin.
set diode_master [$db findMaster $diode_cell]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core"} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    $diode setLocation $x [expr {$y < [[$block getDieArea] yMax] / 2 ? $y + 5000 : $y - 10000}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
puts "port diodes: $diodes"
detailed_placement
global_connect

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# Metal2 and Metal3 carry most pin access, so they are held back most.
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjust_upper
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# ---------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/antenna_global.rpt

# ---------------------------------------------------------------------
# Timing on global routes
# ---------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_design_area                  > $report_dir/global_route_area.rpt
report_worst_slack -max -digits 3   > $report_dir/global_route_summary.rpt
report_tns -digits 3               >> $report_dir/global_route_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/global_route_summary.rpt
puts [exec cat $report_dir/global_route_summary.rpt $report_dir/global_route_area.rpt]

write_db  $build_dir/groute.odb
