# =====================================================================
# load.tcl   read a level's libraries and previous stage
# =====================================================================

# A stage script of one level names it in flow_level. The stages that both
# levels share take it from make as FLOW_LEVEL, and name their input by
# stage_step within the level's build folder.
if {![info exists flow_level]} {
    set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "lane"}]
}
source [dict get {lane flow/settings.tcl top flow/top/settings.tcl} $flow_level]
if {[info exists stage_step]} {
    set stage_input $build_dir/$stage_step.odb
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

if {![info exists stage_corners]} {
    set stage_corners slow
}
foreach corner $stage_corners {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
}

# Both modes at the slow and fast corners, for the stages from the clock
# tree on. Once ::clock_tree_built is set, the port budgets follow the tree's
# mean arrival at every scene.
proc read_scenes {} {
    global slow_libs fast_libs
    set_mode func
    set_mode shift
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
}

proc read_constraints {} {
    global sdc_file shift_sdc_file
    read_sdc -mode func  $sdc_file
    read_sdc -mode shift $shift_sdc_file
    set_mode func
}

if {[info exists stage_input]} {
    read_db $stage_input
    if {[info exists stage_scenes]} {
        read_scenes
        set ::clock_tree_built 1
        read_constraints
    } else {
        read_sdc $sdc_file
    }
    source $platform/setRC.tcl
    set_dont_use $dont_use_cells
}
file mkdir $report_dir
