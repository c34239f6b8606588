# =====================================================================
# global_place.tcl   monitor gate flop, global placement, scan chains
# =====================================================================

set stage_input build/stompbox_fec/grid.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Monitor gate flop
# ---------------------------------------------------------------------
# The flop that launches both edges of the gate pulse stands just west of
# the halo, in the row that faces the gate pin, so that the pulse's two
# edges take the same short wire.
set monitor_inst [$block findInst u_monitor]
set gate_pin ""
foreach iterm [$monitor_inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "gate"} {
        set gate_pin [$iterm getBBox]
    }
}
set gate_flops [lmap inst [$block getInsts] {expr {[string match "u_monitor_control.gate_flop*" [$inst getName]] ? $inst : [continue]}}]
if {[llength $gate_flops] != 1 || $gate_pin eq ""} {
    error "expected one monitor gate flop and a gate pin, found [llength $gate_flops] flops"
}
set gate_flop [lindex $gate_flops 0]
set gate_y [expr {([$gate_pin yMin] + [$gate_pin yMax]) / 2}]
set halo_west [expr {[[$monitor_inst getBBox] xMin] - [ord::microns_to_dbu $monitor_halo]}]
set facing ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $gate_y && $gate_y < [$box yMax] && [$box xMax] <= $halo_west &&
        ($facing eq "" || [$box xMax] > [[$facing getBBox] xMax])} {
        set facing $row
    }
}
if {$facing ne ""} {
    set box [$facing getBBox]
    set site_width [[$facing getSite] getWidth]
    set x [expr {$halo_west - [[$gate_flop getMaster] getWidth]}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $gate_flop setOrient [$facing getOrient]
    $gate_flop setLocation $x [$box yMin]
    $gate_flop setPlacementStatus FIRM
}
if {[$gate_flop getPlacementStatus] ne "FIRM"} {
    error "no row west of the monitor halo faces the gate pin"
}
puts "monitor gate flop [$gate_flop getName] at [lmap value [$gate_flop getLocation] {ord::dbu_to_microns $value}]"

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
global_placement -density $place_density

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
source flow/top/scan_stitch.tcl

# The stitched chains move the flops little, so one more pass settles them.
global_placement -density $place_density -incremental

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_slack.rpt

write_db  $build_dir/global.odb
write_def $build_dir/global.def
