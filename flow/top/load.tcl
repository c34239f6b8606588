# =====================================================================
# load.tcl   read top level libraries and the previous stage
# =====================================================================

source flow/top/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

if {[info exists stage_input]} {
    read_db $stage_input
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}
file mkdir $report_dir
