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
# Fill cells and the supply straps are hidden, so that the signal wiring
# shows.
if {$::env(PICTURE_STAGE) eq "routed"} {
    read_def $build_dir/final.def
    save_image -width $picture_routed_width \
        -display_option [list "Instances/Physical/Fill cell" false] \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        [file normalize doc/images/${design}_routed.png]
}
