# =====================================================================
# route_demand.tcl   global route overflow of the change
# =====================================================================

# A global route on a routed database routes only nets without wires, so
# the ECO stage's incremental route sees the touched nets alone. Here a
# scratch copy of release 2.2's routed top loses its signal wires and is
# routed globally with the flow's adjustments and rounds. The change is
# then made in an incremental route on top of that, as the ECO stage makes
# it, and the overflow is reported before and after. Nothing is written
# back.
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

# ---------------------------------------------------------------------
# Release 2.2
# ---------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2    $route_adjust_metal2
set_global_routing_layer_adjustment Metal3    $route_adjust_metal3
set_global_routing_layer_adjustment Metal4    $route_adjust_upper
set_global_routing_layer_adjustment Metal5    $route_adjust_upper
set_global_routing_layer_adjustment TopMetal1 $route_adjust_upper
global_route -congestion_iterations $route_iterations -congestion_report_file $out/congestion_before.rpt

# Incremental rounds while they lower the count, as the flow's stage runs
# them after repair
proc congestion_entries {file} {
    set channel [open $file]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
set entries [congestion_entries $out/congestion_before.rpt]
for {set round 1} {$round <= $route_repair_rounds && $entries > 0} {incr round} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $out/congestion_round.rpt
    set next [congestion_entries $out/congestion_round.rpt]
    puts "info  round $round: $next overflowing edges, $entries before"
    if {$next >= $entries} {
        break
    }
    file copy -force $out/congestion_round.rpt $out/congestion_before.rpt
    set entries $next
}
puts "FIGURE overflow_edges_before $entries"

# ---------------------------------------------------------------------
# Release 2.3, or the same nets routed again unchanged
# ---------------------------------------------------------------------
# An incremental route also moves other nets round the overflow that it
# meets, and so lowers the count by itself. The control session routes
# again the release 2.2 nets that the change touches, each made dirty by
# taking one pin off its net and putting it back, and is the fair "before"
# of the change's session.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "change"}]
global_route -start_incremental
if {$mode eq "change"} {
    source eco/input_backpressure/change.tcl
} elseif {$mode eq "control"} {
    set names {}
    set section ""
    set channel [open $::env(CHANGES)]
    while {[gets $channel line] >= 0} {
        if {[string match "Nets routed again*" $line]} {
            set section nets
        } elseif {$section eq "nets" && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    set dirty 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set iterm [lindex [$net getITerms] end]
        set inst [$iterm getInst]
        set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $net setDoNotTouch [lindex $held 0]
        $inst setDoNotTouch [lindex $held 1]
        incr dirty
    }
    puts "info  control: $dirty of [llength $names] touched nets routed again unchanged"
} else {
    puts "FAIL  MODE must be change or control, not $mode"
    exit 1
}
global_route -end_incremental -congestion_report_file $out/congestion_after.rpt
set after [congestion_entries $out/congestion_after.rpt]
puts "FIGURE overflow_edges_$mode $after"
