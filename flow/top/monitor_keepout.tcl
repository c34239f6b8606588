# =====================================================================
# monitor_keepout.tcl   placement and routing keep-out round the monitor
# =====================================================================

set monitor_box [$monitor_inst getBBox]
set die [$block getDieArea]
set inner_west  [$monitor_box xMin]
set inner_south [$monitor_box yMin]
set inner_east  [$monitor_box xMax]
set inner_north [$monitor_box yMax]
set halo_depth  [ord::microns_to_dbu $monitor_halo]
set halo_west   [expr {max([$die xMin], $inner_west  - $halo_depth)}]
set halo_south  [expr {max([$die yMin], $inner_south - $halo_depth)}]
set halo_east   [expr {min([$die xMax], $inner_east  + $halo_depth)}]
set halo_north  [expr {min([$die yMax], $inner_north + $halo_depth)}]

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
create_blockage -region [lmap value [list $halo_west $halo_south $halo_east $halo_north] {ord::dbu_to_microns $value}]

# ---------------------------------------------------------------------
# Pin corridors
# ---------------------------------------------------------------------
# Each signal pin keeps one track of its own layer open, straight west from
# the pin to the halo's outer edge. The layers above and below stay closed,
# so another net can enter a corridor only at its dead end and can neither
# cross the halo nor turn inside it.
set corridors [dict create]
foreach iterm [$monitor_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set pin [$iterm getBBox]
    set name [[$iterm getMTerm] getName]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
        }
    }
    if {$layer eq "" || [$layer getDirection] ne "HORIZONTAL" || [$pin xMin] != $inner_west} {
        error "monitor pin $name is not on a horizontal layer at the west edge"
    }

    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set track ""
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$track eq "" || abs($y - $center) < abs($track - $center)} {
            set track $y
        }
    }
    if {$track < [$pin yMin] || $track > [$pin yMax]} {
        error "monitor pin $name lies off the [$layer getName] tracks"
    }
    dict lappend corridors [$layer getName] $track
}
if {[dict size $corridors] == 0} {
    error "the monitor has no signal pins"
}

# The sides lie one pitch from the track, which closes the tracks beside it.
# The outermost sides face the wide rest of the ring, whose spacing rule is
# larger, so they are moved out by that spacing.
proc corridor_gaps {layer_name tracks} {
    global halo_west halo_south inner_west halo_north halo_depth
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitch]
    set outer [expr {[$layer getWidth] / 2 + [$layer getSpacing $halo_depth $halo_depth]}]
    set tracks [lsort -integer $tracks]
    set openings {}
    foreach track $tracks {
        set below [expr {$track == [lindex $tracks 0]   ? $outer : $pitch}]
        set above [expr {$track == [lindex $tracks end] ? $outer : $pitch}]
        lappend openings [list [expr {$track - $below}] [expr {$track + $above}]]
    }
    set rects {}
    set y $halo_south
    foreach opening $openings {
        lassign $opening y0 y1
        lappend rects [list $halo_west $y $inner_west $y0]
        set y $y1
    }
    lappend rects [list $halo_west $y $inner_west $halo_north]
    return $rects
}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
set rest_of_ring [list \
    [list $inner_west $inner_north $halo_east  $halo_north] \
    [list $inner_east $halo_south  $halo_east  $inner_north] \
    [list $inner_west $halo_south  $inner_east $inner_south]]

set monitor_obstructions 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {[dict exists $corridors $layer_name]} {
        set west_side [corridor_gaps $layer_name [dict get $corridors $layer_name]]
    } else {
        set west_side [list [list $halo_west $halo_south $inner_west $halo_north]]
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach rect [concat $west_side $rest_of_ring] {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
            incr monitor_obstructions
        }
    }
}
puts "monitor keep-out: placement blockage, $monitor_obstructions routing obstructions,\
    [llength [concat {*}[dict values $corridors]]] pin corridors"
