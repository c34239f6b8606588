# =====================================================================
# eco_top.tcl   input back-pressure bit in metal on the routed top
# =====================================================================

# Every cell of the start database keeps its master and its place, fill
# included. Spare gates and a spare flop of two band groups are connected
# to existing nets, one input pin of an existing cell moves to a spare
# output, and two revision bits move to the other cell of their pairs.
set stage_input   $::env(ECO_START)
set stage_corners {slow fast}
set stage_scenes  1
set flow_level    top
source flow/load.tcl

set eco_dir    $::env(ECO_DIR)
set eco_report $eco_dir/reports
file mkdir $eco_report
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------
global_route -start_incremental
source eco/input_backpressure/change.tcl

# Wires of every touched net go, and the router draws them again. The
# other nets keep their wires, which the global router does not count, so
# the overflow of the change is measured apart (route_demand.tcl).
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

foreach entry $used {
    [find_inst [lindex $entry 0]] setDoNotTouch 1
}
dict for {name net} $held {
    $net setDoNotTouch 1
}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
detailed_route \
    -output_drc $eco_report/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
check_antennas -report_file $eco_report/antenna.rpt

# ---------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------
set record [open $eco_report/changes.rpt w]
puts $record "Spare groups: input $input_group, register $register_group"
puts $record "\nUsed spare cells"
foreach entry $used {
    lassign $entry name master function
    lassign [centre [find_inst $name]] x y
    puts $record [format "  %-22s %-18s (%8.2f, %7.2f)  %s" $name $master [um $x] [um $y] $function]
}
puts $record "\nPins of existing cells moved: the read data register's input and the revision ties' outputs"
foreach entry $moved {
    lassign $entry name pin old new by
    puts $record [format "  %-50s %-5s %-28s -> %-28s (%s)" $name $pin $old $new $by]
}
puts $record "\nEvery pin moved, with its old and new net"
foreach entry $pin_moves {
    lassign $entry name pin old new
    set kind [expr {[string match spare_g* $name] ? "spare" : ([string match *u_revision* $name] ? "revision tie" : "existing input")}]
    puts $record [format "  %-50s %-7s %-14s %-28s -> %s" $name $pin $kind $old $new]
}
puts $record "\nNets routed again: [dict size $touched], of them new: $new_nets"
foreach name [lsort [dict keys $touched]] {
    puts $record "  $name"
}
close $record
puts [exec cat $eco_report/changes.rpt]

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ---------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------
# As the release top's finish stage reports it, after the views are
# written, because extraction drops the router's patches.
source flow/top/clock_report.tcl
source flow/top/clock_paths.tcl
source flow/top/clock_trunk.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef  $eco_dir/final.spef

report_top_clock $eco_report/final_tree.rpt
report_shared_clock $eco_report/final_shared_clock.rpt func_slow 20
report_lane_alignment $eco_report/final_lane_alignment.rpt $lane_exchange_tolerance $lane_pin_tolerance
if {[regexp {FAIL} [exec cat $eco_report/final_lane_alignment.rpt]]} {
    error "lane clock pins spread beyond $lane_pin_tolerance ns: $eco_report/final_lane_alignment.rpt"
}
file delete $eco_report/final_new_paths.rpt
foreach pin [list [$flop findITerm D] [$read_flop findITerm D]] {
    set name [[$pin getInst] getName]/D
    foreach scene {func_slow func_fast} {
        report_checks -to [get_pins $name] -scenes $scene -path_delay max -fields {slew cap} -digits 3 >> $eco_report/final_new_paths.rpt
        report_checks -to [get_pins $name] -scenes $scene -path_delay min -digits 3 >> $eco_report/final_new_paths.rpt
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_report/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $eco_report/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_report/final_electrical.rpt
report_worst_slack -max -digits 3   > $eco_report/final_summary.rpt
report_tns -digits 3               >> $eco_report/final_summary.rpt
report_worst_slack -min -digits 3  >> $eco_report/final_summary.rpt
puts [exec cat $eco_report/final_summary.rpt]
