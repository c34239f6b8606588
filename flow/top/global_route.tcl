# =====================================================================
# global_route.tcl   lane pin diodes, global route, repair and antennas
# =====================================================================

set stage_input   build/stompbox_fec/cts.odb
set stage_corners {slow fast}
set stage_scenes  1
set flow_level top
source flow/load.tcl
source flow/top/clock_report.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_paths.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Lane pin diodes
# ---------------------------------------------------------------------
# The lane's abstract carries no antenna values, so the router cannot see
# the gates behind its inputs or the diffusion behind its outputs. Each lane
# input and each gate that a lane drives therefore gets a diode beside it.
# The decoder port buffers stand right above their lane pins, where a few
# microns of wire collect no charge worth a diode, and the port row has no
# room for one, so gates that close to the pin go without.
set diode_master [$db findMaster $diode_cell]
set diodes 0
proc place_diode {iterm} {
    global block diode_master diodes
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "lane_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr diodes
}
foreach lane [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_master ? $inst : [continue]}}] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            place_diode $iterm
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load getInst] eq $lane || [[[$load getInst] getMaster] isBlock]} {
                continue
            }
            lassign [$load getAvgXY] found load_x load_y
            if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > [ord::microns_to_dbu $diode_reach]} {
                place_diode $load
            }
        }
    }
}
puts "lane pin diodes: $diodes"
detailed_placement
global_connect

# ---------------------------------------------------------------------
# Lane buses on the upper layers
# ---------------------------------------------------------------------
# The lane buses run the length of the band. Held to Metal4 and above,
# they cross it on Metal5 and leave Metal3 to the band's own logic.
source tools/net_layers.tcl
set lane_bus_nets {}
foreach lane [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_master ? $inst : [continue]}}] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[regexp {^in_} [[$iterm getMTerm] getName]]} {
            lappend lane_bus_nets [get_nets [$net getName]]
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set xs {}; set ys {}
    foreach iterm [$net getITerms] { lassign [$iterm getAvgXY] found x y; lappend xs $x; lappend ys $y }
    if {[llength $xs] < 2} { continue }
    set xs [lsort -integer $xs]
    if {[lindex $xs end] - [lindex $xs 0] > [ord::microns_to_dbu $long_net_span]} {
        lappend lane_bus_nets [get_nets [$net getName]]
    }
}
set lane_bus_nets [lsort -unique $lane_bus_nets]
puts "lane bus nets on $lane_bus_layers: [llength $lane_bus_nets]"
route_nets_on_layers $lane_bus_nets $lane_bus_layers

# ---------------------------------------------------------------------
# Strip west of lane 0
# ---------------------------------------------------------------------
# Only lane 0's stall net could use the strip between the die edge and the
# lane. It is obstructed, so that the net comes down the channel between
# lanes 0 and 1 inside the core like the other lanes' stall nets.
set lane0 [$block findInst u_lane0]
set lane0_box [$lane0 getBBox]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        0 [$lane0_box yMin] [$lane0_box xMin] [$lane0_box yMax]
}

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------
# Metal2 and Metal3 carry most pin access, so they are held back most.
set_global_routing_layer_adjustment Metal2    $route_adjust_metal2
set_global_routing_layer_adjustment Metal3    $route_adjust_metal3
set_global_routing_layer_adjustment Metal4    $route_adjust_upper
set_global_routing_layer_adjustment Metal5    $route_adjust_upper
set_global_routing_layer_adjustment TopMetal1 $route_adjust_upper
# The router's rounds were still halving the overflow when they stopped at
# the sixth, so they are given the full count.
global_route -congestion_iterations $route_iterations -congestion_report_file $report_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------
# Timing repair runs only where the routed wires broke a margin: on ends
# that still meet it, it pads and rebuffers for little gain and fills the
# port row with delay cells.
estimate_parasitics -global_routing
global_route -start_incremental

# The tree was balanced on placement estimates. On the global routes its
# branches at the band's west end, over and beside the map banks, came out
# up to 0.15 ns later than those at the east end, so the tree is balanced
# again on the routes before hold is repaired.
source tools/clock_balance.tcl
balance_clock_trees $clock_skew_limit

# The routes move the leaf trees, so the clock gates' groups and the
# trunk's head are set again on them (clock_trunk.tcl). Each change is
# routed before it is judged.
set reroute {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}
balance_gates $block "global route" $reroute 0
align_trunk $block "global route" $reroute

repair_design
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# Each incremental round reroutes the nets round the edges still over
# capacity. Rounds go on while they lower the count of such edges in the
# router's report.
proc congestion_entries {file} {
    set channel [open $file]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
set entries [congestion_entries $report_dir/congestion_repair.rpt]
for {set round 1} {$round <= $route_repair_rounds && $entries > 0} {incr round} {
    file copy -force $report_dir/congestion_repair.rpt $report_dir/congestion_previous.rpt
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    set next [congestion_entries $report_dir/congestion_repair.rpt]
    puts "routing round $round: $next congested edges in the report, $entries before"
    if {$next >= $entries} {
        break
    }
    set entries $next
}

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
report_top_clock $report_dir/global_route_tree.rpt
report_shared_clock $report_dir/global_route_shared_clock.rpt func_slow 20
report_lane_alignment $report_dir/global_route_lane_alignment.rpt $lane_exchange_tolerance $lane_pin_tolerance
report_monitor_gate $report_dir/global_route_monitor_gate.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_design_area                  > $report_dir/global_route_area.rpt
report_worst_slack -max -digits 3   > $report_dir/global_route_summary.rpt
report_tns -digits 3               >> $report_dir/global_route_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/global_route_summary.rpt
puts [exec cat $report_dir/global_route_summary.rpt $report_dir/global_route_area.rpt]

write_db  $build_dir/groute.odb
