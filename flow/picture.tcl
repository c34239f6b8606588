# =====================================================================
# picture.tcl   images of the placed and the routed lane
# =====================================================================

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# ---------------------------------------------------------------------
# Placed lane
# ---------------------------------------------------------------------
# Rails and straps are left out, so that the cells and the banks show.
if {$::env(PICTURE_STAGE) eq "placed"} {
    read_def $build_dir/placed.def
    save_image -width 320 \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/Metal5 false} \
        -display_option {Layers/TopMetal1 false} \
        [file normalize doc/images/fec_lane_placed.png]
}

# ---------------------------------------------------------------------
# Routed lane
# ---------------------------------------------------------------------
# Fill cells, rails and straps are hidden, so that the signal wiring shows.
if {$::env(PICTURE_STAGE) eq "routed"} {
    read_def $build_dir/final.def
    save_image -width 300 \
        -display_option [list "Instances/Physical/Fill cell" false] \
        -display_option {Layers/Metal1 false} \
        -display_option {Layers/TopMetal1 false} \
        [file normalize doc/images/fec_lane_routed.png]
}
