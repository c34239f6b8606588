# =====================================================================
# picture.tcl   touched nets and used spares of release 2.3
# =====================================================================

set flow_level top
source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set eco_dir $::env(ECO_DIR)
read_def $eco_dir/final.def
set block [ord::get_db_block]

# Used spares and touched nets, as the ECO stage recorded them
set cells {}
set nets {}
set section ""
set channel [open $eco_dir/reports/changes.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "Used spare cells*" $line]} {
        set section cells
    } elseif {[string match "Nets routed again*" $line]} {
        set section nets
    } elseif {[regexp {^\S} $line]} {
        set section other
    } elseif {$section eq "cells" && [regexp {^\s+(spare_\S+)} $line -> name]} {
        lappend cells $name
    } elseif {$section eq "nets" && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend nets $name
    }
}
close $channel
if {$cells eq {} || $nets eq {}} {
    error "picture: no used cells or touched nets in $eco_dir/reports/changes.rpt"
}

# The touched nets' wires and the used cells are drawn as TopMetal2
# obstructions, widened to show at this scale, over the band with its
# wiring hidden. The spare groups' tie nets are left out.
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
set width [ord::microns_to_dbu 1.5]
set segments 0
set paths      [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $nets {
    if {[regexp {^spare_g\d+_(low|high)\d+$} $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "picture: no net $name"
    }
    # The free cell of a revision pair keeps an open net with no wire.
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        error "picture: net $name is not routed"
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isSegment]} {
                continue
            }
            set box [$shape getBox]
            odb::dbObstruction_create $block $marker_layer \
                [expr {[$box xMin] - $width}] [expr {[$box yMin] - $width}] \
                [expr {[$box xMax] + $width}] [expr {[$box yMax] + $width}]
            incr segments
        }
    }
}
set margin [ord::microns_to_dbu 4]
foreach name $cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $marker_layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "picture: [llength $cells] used cells, [llength $nets] touched nets, $segments wire segments"

save_image -width 1400 -area {100 90 1060 280} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    [file normalize doc/images/stompbox_fec_release_2_3.png]
