# =====================================================================
# manifest.tcl   hand-off file list with origin and checksum
# =====================================================================

source [file join [file dirname [info script]] .. signoff_layout.tcl]

lassign $argv handoff_dir manifest
set files [lrange $argv 2 end]

# ---------------------------------------------------------------------
# Origin of each view
# ---------------------------------------------------------------------
# The slow and fast SPEF come from the level's sign-off run, which scales
# its extraction to each corner. The flow's RC rules hold one nominal
# model, so its extraction stands for the typical corner.

# pattern                  view              corner origin
set kinds {
    {\.gds$}                 layout            all    layout
    {\.lef$}                 abstract          all    abstract
    {_power\.v$}             netlist_power     all    netlist_power
    {\.v$}                   netlist           all    netlist
    {_slow_\w+\.spef$}       parasitics        slow   signoff_parasitics
    {_typ_\w+\.spef$}        parasitics        typ    parasitics
    {_fast_\w+\.spef$}       parasitics        fast   signoff_parasitics
    {_func\.sdc$}            constraints_func  all    constraints_func
    {_shift\.sdc$}           constraints_shift all    constraints_shift
    {_spares\.txt$}          spares            all    spares
    {_slow_\w+\.lib$}        timing            slow   timing
    {_typ_\w+\.lib$}         timing            typ    timing
    {_fast_\w+\.lib$}        timing            fast   timing
}

set commands {
    fec_lane,layout                 {make finish-lane (flow/stream_gds.py on build/fec_lane/final.def)}
    fec_lane,abstract               {make views-lane (flow/views.tcl, slow session, write_abstract_lef)}
    fec_lane,timing                 {make views-lane (flow/views.tcl, VIEW_CORNER, write_timing_model)}
    fec_lane,netlist                {make finish-lane (flow/finish.tcl, write_verilog)}
    fec_lane,netlist_power          {make handoff (scripts/handoff/netlist.tcl, write_verilog -include_pwr_gnd)}
    fec_lane,parasitics             {make finish-lane (flow/finish.tcl, extract_parasitics with rcx_patterns.rules)}
    fec_lane,signoff_parasitics     {signoff run signoff/fec_lane.toml (parasitics of the corner)}
    fec_lane,constraints_func       {copy of constraints/fec_lane_func.sdc}
    fec_lane,constraints_shift      {copy of constraints/fec_lane_shift.sdc}
    fec_lane,spares                 {make handoff (scripts/handoff/spares.tcl on build/fec_lane/final.odb)}
    stompbox_fec,layout             {make finish-top (flow/top/merge_gds.py on build/stompbox_fec/final.def)}
    stompbox_fec,abstract           {make handoff (scripts/handoff/top_views.tcl, slow session, write_abstract_lef)}
    stompbox_fec,timing             {make handoff (scripts/handoff/top_views.tcl, VIEW_CORNER, write_timing_model)}
    stompbox_fec,netlist            {make finish-top (flow/top/finish.tcl, write_verilog)}
    stompbox_fec,netlist_power      {make handoff (scripts/handoff/netlist.tcl, write_verilog -include_pwr_gnd)}
    stompbox_fec,parasitics         {make finish-top (flow/top/finish.tcl, extract_parasitics with rcx_patterns.rules)}
    stompbox_fec,signoff_parasitics {signoff run signoff/stompbox_fec.toml (parasitics of the corner)}
    stompbox_fec,constraints_func   {copy of constraints/stompbox_fec_func.sdc}
    stompbox_fec,constraints_shift  {copy of constraints/stompbox_fec_shift.sdc}
    stompbox_fec,spares             {make handoff (scripts/handoff/spares.tcl on build/stompbox_fec/final.odb)}
}

# ---------------------------------------------------------------------
# Source state
# ---------------------------------------------------------------------
set commit [exec git rev-parse HEAD]
set state  [expr {[exec git status --porcelain --untracked-files=no] eq "" ? "clean" : "modified"}]

# ---------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------
# Source of each SPEF: the sign-off run folder with the checksum of the
# layout that it read, which is checked again here, or the flow.
proc parasitics_source {level origin} {
    if {$origin eq "parasitics"} {
        return "flow extraction"
    }
    foreach name [list SIGNOFF_DIR_$level LAYOUT_DIR_$level] {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set run_dir $::env(SIGNOFF_DIR_$level)
    set layout_sum [signoff_layout_sum $run_dir $::env(LAYOUT_DIR_$level)/final.def]
    return "sign-off run $run_dir, final.def sha256 $layout_sum"
}

set rows {}
foreach file $files {
    set level [lindex [file split $file] end-1]
    set view ""
    foreach {pattern kind corner origin} $kinds {
        if {[regexp $pattern $file]} {
            set view $kind
            break
        }
    }
    if {$view eq "" || ![dict exists $commands $level,$origin]} {
        puts stderr "manifest: no origin known for $file"
        exit 1
    }
    set source -
    if {$view eq "parasitics" && [catch {parasitics_source $level $origin} source]} {
        puts stderr "manifest: $file: $source"
        exit 1
    }
    set checksum [lindex [exec md5sum $file] 0]
    set relative [string range $file [string length $handoff_dir/] end]
    lappend rows [list $relative $view $corner [dict get $commands $level,$origin] $source $commit $state $checksum]
}

set channel [open $manifest w]
puts $channel [join {file view corner command source commit worktree md5} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
