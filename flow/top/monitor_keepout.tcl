# =====================================================================
# monitor_keepout.tcl   placement and routing keep-out round the monitor
# =====================================================================

set monitor_box [$monitor_inst getBBox]
set die [$block getDieArea]
set inner_west  [$monitor_box xMin]
set inner_south [$monitor_box yMin]
set inner_east  [$monitor_box xMax]
set inner_north [$monitor_box yMax]
set halo_west   [expr {max([$die xMin], $inner_west  - [ord::microns_to_dbu $monitor_halo])}]
set halo_south  [expr {max([$die yMin], $inner_south - [ord::microns_to_dbu $monitor_halo])}]
set halo_east   [expr {min([$die xMax], $inner_east  + [ord::microns_to_dbu $monitor_halo])}]
set halo_north  [expr {min([$die yMax], $inner_north + [ord::microns_to_dbu $monitor_halo])}]

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
create_blockage -region [lmap value [list $halo_west $halo_south $halo_east $halo_north] {ord::dbu_to_microns $value}]

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Every signal layer is closed over the halo. A window in front of the pins
# stays open on Metal2 and Metal3, so that the monitor's own nets reach it.
set pin_south $inner_north
set pin_north $inner_south
foreach iterm [$monitor_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$iterm getBBox]
    set pin_south [expr {min($pin_south, [$box yMin])}]
    set pin_north [expr {max($pin_north, [$box yMax])}]
}
set window_south [expr {$pin_south - [ord::microns_to_dbu $monitor_pin_window]}]
set window_north [expr {$pin_north + [ord::microns_to_dbu $monitor_pin_window]}]

set full_ring [list \
    [list $halo_west  $halo_south  $inner_west $halo_north] \
    [list $inner_west $inner_north $halo_east  $halo_north] \
    [list $inner_east $halo_south  $halo_east  $inner_north] \
    [list $inner_west $halo_south  $inner_east $inner_south]]
set windowed_ring [list \
    [list $halo_west  $halo_south   $inner_west $window_south] \
    [list $halo_west  $window_north $inner_west $halo_north] \
    {*}[lrange $full_ring 1 end]]

set monitor_obstructions 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set ring [expr {$layer_name in {Metal2 Metal3} ? $windowed_ring : $full_ring}]
    foreach rect $ring {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
            incr monitor_obstructions
        }
    }
}
puts "monitor keep-out: placement blockage and $monitor_obstructions routing obstructions"
