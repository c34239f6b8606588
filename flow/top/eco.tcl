# =====================================================================
# eco.tcl   clock tuning of the routed top on extracted wires
# =====================================================================

set stage_input   build/stompbox_fec/routed.odb
set stage_corners {slow fast}
set stage_scenes  1
set flow_level top
source flow/load.tcl
source flow/top/clock_report.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_trim.tcl
source flow/top/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Rounds on extracted wires
# ---------------------------------------------------------------------
# The global route's estimates put the leaf trees' ends up to 0.2 ns off
# their extracted arrivals, more on the big band tree than on the small
# gated ones, so the gates' delay cells and the trunk's head are set again
# here. The first round also sizes the lane branch's root down
# (clock_trunk.tcl), which saves power and moves the lanes' registers a
# little, so that the trunk follows them in the same round. Each round extracts, edits the cells that stand off, and routes the
# nets whose pins changed.
proc extract_routed {} {
    global platform build_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    read_corner_parasitics $build_dir/eco.spef
}

# Cells on data paths under the setup margin are sized up or buffered on the
# same extraction, and paths under the hold margin get delay cells. The
# clock edits and the extracted wires took up to 0.3 ns from paths that the
# global route's estimate passed, such as a one-drive gate left on a 120 fF
# wire, and moved gated groups against their scan neighbours.
# A repair that keeps no change can still take the detailed wires off the
# nets it tried, so those nets are routed again as well.
proc repair_routed {block label kind args} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set wired {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            lappend wired [$net getName]
        }
    }
    repair_timing {*}$args
    set unwired 0
    foreach name $wired {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL"} {
            touch_net $net
            incr unwired
        }
    }
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch_net $net
            }
        }
    }
    set worst [worst_slack [expr {$kind eq "hold" ? "-min" : "-max"}]]
    puts [format "%s: %d cells sized or added for %s, %d nets without wires, worst slack %.3f ns" \
        $label $changed $kind $unwired $worst]
    return [expr {$changed + $unwired}]
}

remove_fillers
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
    extract_routed
    set ::touched_nets [dict create]
    global_route -start_incremental
    set changes 0
    if {$round == 1} {
        set changes [size_lane_root $block $lane_clock_routed_cell]
        puts "clock round 1: lane branch root sized to $lane_clock_routed_cell"
        incr changes [size_reset_path $block "clock round 1"]
    }
    incr changes [retune_routed_clock $block "clock round $round"]
    incr changes [trim_clock_cells $block "clock round $round"]
    if {$round > 1} {
        incr changes [hold_lane_inputs $block "clock round $round"]
    }
    incr changes [repair_routed $block "clock round $round" setup \
        -setup -setup_margin $eco_setup_margin -sequence size,buffer -skip_cell_moves]
    incr changes [repair_routed $block "clock round $round" hold \
        -hold -hold_margin $eco_hold_margin]
    if {$changes == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    check_placement -verbose
    foreach name [dict keys $::touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $report_dir/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] end] \
        -verbose 1
    puts "clock round $round: $changes cells changed, [dict size $::touched_nets] nets routed again"
}
extract_routed
lassign [trunk_offsets $block] slow fast
puts [format "clock after tuning: band register mean less the lanes' %+.3f ns slow, %+.3f ns fast" $slow $fast]
check_antennas -report_file $report_dir/antenna_eco.rpt

# ---------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/eco.odb
