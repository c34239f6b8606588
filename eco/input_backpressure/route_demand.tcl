# =====================================================================
# route_demand.tcl   global route of a routed top from its netlist
# =====================================================================

# A global route on a routed database routes only nets without wires, so
# the ECO's incremental route sees the touched nets alone. To compare the
# whole design's overflow before and after the change, a scratch copy of
# each routed top loses its signal wires and is routed globally with the
# flow's adjustments and rounds. Nothing is written back.
foreach name {LAYOUT OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set stage_input $::env(LAYOUT)
set flow_level  top
source flow/load.tcl
set out $::env(OUT)
file mkdir $out
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set cleared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "info  $stage_input: signal wires of $cleared nets removed"

set_global_routing_layer_adjustment Metal2    $route_adjust_metal2
set_global_routing_layer_adjustment Metal3    $route_adjust_metal3
set_global_routing_layer_adjustment Metal4    $route_adjust_upper
set_global_routing_layer_adjustment Metal5    $route_adjust_upper
set_global_routing_layer_adjustment TopMetal1 $route_adjust_upper
global_route -congestion_iterations $route_iterations -congestion_report_file $out/congestion.rpt

# Incremental rounds while they lower the count, as the flow's stage runs
# them after repair
proc congestion_entries {file} {
    set channel [open $file]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
set entries [congestion_entries $out/congestion.rpt]
puts "info  full route: $entries overflowing edges in the report"
for {set round 1} {$round <= $route_repair_rounds && $entries > 0} {incr round} {
    file copy -force $out/congestion.rpt $out/congestion_previous.rpt
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    set next [congestion_entries $out/congestion.rpt]
    puts "info  round $round: $next overflowing edges, $entries before"
    if {$next >= $entries} {
        file copy -force $out/congestion_previous.rpt $out/congestion.rpt
        break
    }
    set entries $next
}
puts "FIGURE overflow_edges_whole_route $entries"
