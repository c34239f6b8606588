# =====================================================================
# parasitics.tcl   extracted wires for the timer by corner
# =====================================================================

# The extraction has one nominal model. Sign-off times the slow corner
# with its capacitance scaled up and the fast corner with it scaled down,
# so the timer reads a scaled copy at each scene. The nominal file stays
# the typical view.
proc read_corner_parasitics {spef} {
    global build_dir slow_cap_scale fast_cap_scale
    set source [open $spef]
    set text [read $source]
    close $source
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef: no capacitance unit of 1 PF to scale"
    }
    foreach corner {slow fast} {
        set scale [set ${corner}_cap_scale]
        set scaled $build_dir/[file rootname [file tail $spef]]_$corner.spef
        set target [open $scaled w]
        puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $target
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $scaled
        }
    }
}
