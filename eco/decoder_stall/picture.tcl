# =====================================================================
# picture.tcl   cells that the ECO added to the routed top
# =====================================================================

set flow_level top
source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# names of the release's cells, from its routed DEF
set start_names [dict create]
set channel [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)} $line -> name]} {
        dict set start_names $name 1
    }
}
close $channel
if {[dict size $start_names] == 0} {
    error "no components read from $::env(ECO_START_DEF)"
}

read_def $::env(ECO_DIR)/final.def
set block [ord::get_db_block]

# Each added cell gets a TopMetal2 marker 8 um round it, which shows over
# the band at the picture's scale.
set marker_layer [[ord::get_db_tech] findLayer TopMetal2]
set margin [ord::microns_to_dbu 8]
set markers 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $start_names [$inst getName]] || [dict exists $start_names $name]
        || [string match FILLER* $name]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $marker_layer \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr markers
}
puts "added cells marked: $markers"

save_image -width $picture_routed_width \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    [file normalize doc/images/stompbox_fec_eco.png]
