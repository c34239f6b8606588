# =====================================================================
# lane_views.tcl   fec_lane abstract and one corner's timing view
# =====================================================================

source flow/top/settings.tcl
set corner $::env(VIEW_CORNER)
lassign [lrange [lsearch -inline -exact -index 0 [lmap {name cells srams blocks} $corners {list $name $cells $srams $blocks}] $corner] 1 end] cell_lib sram_corner view_corner

# ---------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------
# Each view is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.
read_lef $tech_lef
read_lef $cell_lef
read_lef $kit/sg13g2_sram/lef/$bank_master.lef
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $kit/sg13g2_sram/lib/${bank_master}_$sram_corner.lib

read_db build/fec_lane/placed.odb
read_sdc $view_dir/fec_lane_views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
write_timing_model -library_name ${lane_master}_$view_corner -cell_name $lane_master \
    $view_dir/${lane_master}_$view_corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$lane_master.lef
}
