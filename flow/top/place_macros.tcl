# =====================================================================
# place_macros.tcl   lane row, map banks and the monitor
# =====================================================================

proc instances_of {block master_name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}

proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-44s %-8s x %9.2f to %9.2f  y %9.2f to %9.2f" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

set core [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set die_middle [expr {$die_width / 2}]

# ---------------------------------------------------------------------
# Lane row
# ---------------------------------------------------------------------
# Lanes stand R0 from west to east in lane order under the port row at the
# north core edge. A lane narrower than the derived width leaves the
# difference at both ends of the row, so that the channels keep their width.
set lanes [instances_of $block $lane_master]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
set row_end_gap [expr {($core_width - 4 * $lane_width - 3 * $lane_channel) / 2}]
if {$row_end_gap < 0} {
    error "lane row needs [expr {4 * $lane_width + 3 * $lane_channel}] um, the core has $core_width um"
}
set x [expr {$core_west + floor($row_end_gap / $site_width) * $site_width}]
set lane_south [expr {$core_north - $port_strip - $lane_height}]
foreach inst $lanes {
    place_fixed $inst $x $lane_south R0
    set x [expr {$x + $lane_width + $lane_channel}]
}

# ---------------------------------------------------------------------
# Map banks
# ---------------------------------------------------------------------
# The banks stand side by side in the southwest core corner, mirrored so
# that their pins face north to the aligner. East of them the band is free
# over its whole height for the buses that run east to the lanes.
set banks [instances_of $block $map_master]
if {[llength $banks] != 2} {
    error "expected two map banks, found [llength $banks]"
}
set x $core_west
foreach inst $banks {
    place_fixed $inst $x $core_south $map_orientation
    set x [expr {$x + $map_width + $map_gap}]
}
set bank_east  [expr {$x - $map_gap + $map_halo}]
set bank_north [expr {$core_south + $map_height + $map_halo}]

# ---------------------------------------------------------------------
# Process monitor
# ---------------------------------------------------------------------
# The monitor stands in the southeast core corner, pins facing west.
set monitors [instances_of $block $monitor_master]
if {[llength $monitors] != 1} {
    error "expected one process monitor, found [llength $monitors]"
}
set monitor_inst [lindex $monitors 0]
set monitor_west [expr {floor(($core_east - $monitor_width) / $site_width) * $site_width}]
place_fixed $monitor_inst $monitor_west $core_south R0
