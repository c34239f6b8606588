# =====================================================================
# picture.tcl   images of the placed band and the routed top
# =====================================================================

source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------------
# Placed band
# ---------------------------------------------------------------------
# The band is a seventh of the die's height, so its cells show only in a
# picture of the band itself, with the foot of the lanes above it. Rails
# and straps are left out.
if {$::env(PICTURE_STAGE) eq "placed"} {
    read_def $build_dir/placed.def
    set die [[ord::get_db_block] getDieArea]
    save_image -width 1200 \
        -area [list 0 0 [ord::dbu_to_microns [$die xMax]] 420] \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        [file normalize doc/images/stompbox_fec_placed.png]
}

# ---------------------------------------------------------------------
# Routed top
# ---------------------------------------------------------------------
# Fill cells and the supply straps are hidden, so that the signal wiring
# shows.
if {$::env(PICTURE_STAGE) eq "routed"} {
    read_def $build_dir/final.def
    save_image -width 720 \
        -display_option [list "Instances/Physical/Fill cell" false] \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/TopMetal1 false} \
        -display_option {Layers/TopMetal2 false} \
        [file normalize doc/images/stompbox_fec_routed.png]
}
