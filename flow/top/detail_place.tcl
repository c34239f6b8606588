# =====================================================================
# detail_place.tcl   repair, legal placement and placed timing
# =====================================================================

set stage_input build/stompbox_fec/global.odb
set flow_level top
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Stall gates
# ---------------------------------------------------------------------
# Each lane's stall gate must stay in the port row beside its decoder pins
# (specification 10.1). Repair may otherwise remap it into the band, which
# runs the decN_ready net down the whole lane.
set stall_gates [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports dec*_ready]] -filter "direction == input"] -filter "ref_name != fec_lane"]
set_dont_touch $stall_gates
puts "stall gates held: [llength $stall_gates]"

# Global placement can leave a gate a site or two past its lane's edge, over
# the channel. It is moved back over its own lane, into the port row, and
# fixed there.
set block [ord::get_db_block]
foreach gate_name [lmap cell $stall_gates {get_full_name $cell}] {
    set gate [$block findInst $gate_name]
    set lane ""
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $lane_master} {
                set lane [$other getInst]
            }
        }
    }
    if {$lane eq ""} {
        error "stall gate $gate_name reads no lane"
    }
    set lane_box [$lane getBBox]
    lassign [$gate getLocation] x y
    set width [[$gate getMaster] getWidth]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set west [expr {[$lane_box xMin] + $site_width}]
    set east [expr {[$lane_box xMax] - $width - $site_width}]
    set x [expr {min(max($x, $west), $east)}]
    set core_x [[$block getCoreArea] xMin]
    set x [expr {$core_x + (($x - $core_x + $site_width - 1) / $site_width) * $site_width}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] >= [$lane_box yMax]} {
            set y [[$row getBBox] yMin]
            $gate setOrient [$row getOrient]
        }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    puts [format "stall gate %s over %s at %.2f um" $gate_name [$lane getName] [ord::dbu_to_microns $x]]
}

# Lane 0's stall net comes down the channel between lanes 0 and 1, since the
# strip west of the lane is obstructed for routing. Its sample flop goes to
# the foot of that channel, in the band's top row, where the other lanes'
# flops stand at the foot of theirs.
set block [ord::get_db_block]
set lane0_box [[$block findInst u_lane0] getBBox]
set lane1_box [[$block findInst u_lane1] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.stall_sample\\?\[0\\?\]} [$inst getName]]} {
        set channel_x [expr {([$lane0_box xMax] + [$lane1_box xMin]) / 2}]
        set band_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {expr {[[$row getBBox] yMax] <= [$lane0_box yMin] ? [[$row getBBox] yMin] : [continue]}}]]
        $inst setLocation $channel_x $band_top
        puts "lane 0 stall sample [$inst getName] at [ord::dbu_to_microns $channel_x], [ord::dbu_to_microns $band_top]"
    }
}

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
write_db  $build_dir/placed.odb
write_def $build_dir/placed.def

# ---------------------------------------------------------------------
# Placed timing at the slow corner
# ---------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
report_design_area > $report_dir/placed_area.rpt
report_worst_slack -max -digits 3  > $report_dir/placed_summary.rpt
report_tns -digits 3              >> $report_dir/placed_summary.rpt
report_worst_slack -min -digits 3 >> $report_dir/placed_summary.rpt
report_checks -path_delay max -format end -group_path_count 1 >> $report_dir/placed_summary.rpt
puts [exec cat $report_dir/placed_summary.rpt $report_dir/placed_area.rpt]
