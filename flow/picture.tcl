# =====================================================================
# picture.tcl   images of a placed and a routed level
# =====================================================================

if {![info exists flow_level]} {
    set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "lane"}]
}
source [dict get {lane flow/settings.tcl top flow/top/settings.tcl} $flow_level]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------------
# Placed level
# ---------------------------------------------------------------------
# Rails and straps are left out, so that the cells and the macros show. A
# level whose cells fill only a strip of the die is drawn up to the height
# that its settings give.
if {$::env(PICTURE_STAGE) eq "placed"} {
    read_def $build_dir/placed.def
    set die [[ord::get_db_block] getDieArea]
    set height [expr {$picture_placed_height > 0 ? $picture_placed_height : [ord::dbu_to_microns [$die yMax]]}]
    save_image -width $picture_placed_width \
        -area [list 0 0 [ord::dbu_to_microns [$die xMax]] $height] \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        [file normalize doc/images/${design}_placed.png]
}

# ---------------------------------------------------------------------
# Routed level
# ---------------------------------------------------------------------
# Fill cells, the supply straps and the upper signal layers are hidden, so
# that the macros, the cells and the local wiring on Metal2 and Metal3 show
# rather than the buses on Metal4 and Metal5 over them.
if {$::env(PICTURE_STAGE) eq "routed"} {
    read_def $build_dir/final.def
    save_image -width $picture_routed_width \
        -display_option [list "Instances/Physical/Fill cell" false] \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/Metal4 false} \
        -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        [file normalize doc/images/${design}_routed.png]
}

# ---------------------------------------------------------------------
# Band congestion
# ---------------------------------------------------------------------
# Each gcell edge that the last global route left over its adjusted
# capacity is drawn as a blockage on TopMetal2, grown by 6 um so that it
# shows at the picture's scale, over the placed band. Spare groups are
# drawn as blockages on Metal4, grown by 4 um.
if {$::env(PICTURE_STAGE) eq "congestion"} {
    read_def $build_dir/placed.def
    set block [ord::get_db_block]
    set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
    set report [open $report_dir/congestion.rpt]
    set markers 0
    foreach line [split [read $report] \n] {
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            odb::dbObstruction_create $block $marker_layer \
                [ord::microns_to_dbu [expr {$x0 - 6}]] [ord::microns_to_dbu [expr {$y0 - 6}]] \
                [ord::microns_to_dbu [expr {$x1 + 6}]] [ord::microns_to_dbu [expr {$y1 + 6}]]
            incr markers
        }
    }
    close $report
    puts "congestion markers: $markers"
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
            set box [$inst getBBox]
            if {[dict exists $groups $number]} {
                lassign [dict get $groups $number] x0 y0 x1 y1
                dict set groups $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            } else {
                dict set groups $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set grow [ord::microns_to_dbu 4]
    set spare_layer [[ord::get_db_tech] findLayer Metal4]
    dict for {number box} $groups {
        lassign $box x0 y0 x1 y1
        odb::dbObstruction_create $block $spare_layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
            [expr {$x1 + $grow}] [expr {$y1 + $grow}]
    }
    puts "spare group markers: [dict size $groups]"
    set die [$block getDieArea]
    save_image -width $picture_placed_width \
        -area [list 0 0 [ord::dbu_to_microns [$die xMax]] $picture_placed_height] \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        [file normalize doc/images/${design}_congestion.png]
}
