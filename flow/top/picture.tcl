# =====================================================================
# picture.tcl   image of the placed top
# =====================================================================

source flow/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build_dir/placed.def

# Rails and straps are left out, so that the cells and the macros show.
save_image -width 640 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    [file normalize doc/images/stompbox_fec_placed.png]
