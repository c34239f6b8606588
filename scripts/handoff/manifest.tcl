# =====================================================================
# manifest.tcl   hand-off file list with origin and checksum
# =====================================================================

lassign $argv handoff_dir manifest
set files [lrange $argv 2 end]

# ---------------------------------------------------------------------
# Origin of each view
# ---------------------------------------------------------------------
# The RC rules of the flow hold one extraction model, so the one SPEF of
# each level serves all three corners.

# pattern                  view             corner
set kinds {
    {\.gds$}                 layout           all
    {\.lef$}                 abstract         all
    {_power\.v$}             netlist_power    all
    {\.v$}                   netlist          all
    {\.spef$}                parasitics       {slow typ fast}
    {_func\.sdc$}            constraints_func all
    {_shift\.sdc$}           constraints_shift all
    {_slow_\w+\.lib$}        timing           slow
    {_typ_\w+\.lib$}         timing           typ
    {_fast_\w+\.lib$}        timing           fast
}

set commands {
    fec_lane,layout            {make finish-lane (flow/stream_gds.py on build/fec_lane/final.def)}
    fec_lane,abstract          {make views-lane (flow/views.tcl, slow session, write_abstract_lef)}
    fec_lane,timing            {make views-lane (flow/views.tcl, VIEW_CORNER, write_timing_model)}
    fec_lane,netlist           {make finish-lane (flow/finish.tcl, write_verilog)}
    fec_lane,netlist_power     {make handoff (scripts/handoff/netlist.tcl, write_verilog -include_pwr_gnd)}
    fec_lane,parasitics        {make finish-lane (flow/finish.tcl, extract_parasitics with rcx_patterns.rules)}
    fec_lane,constraints_func  {copy of constraints/fec_lane_func.sdc}
    fec_lane,constraints_shift {copy of constraints/fec_lane_shift.sdc}
    stompbox_fec,layout            {make eco-top (flow/top/merge_gds.py on build/eco/final.def, the ECO on the routed top)}
    stompbox_fec,abstract          {make handoff (scripts/handoff/top_views.tcl, slow session, write_abstract_lef)}
    stompbox_fec,timing            {make handoff (scripts/handoff/top_views.tcl, VIEW_CORNER, write_timing_model)}
    stompbox_fec,netlist           {make eco-top (eco/decoder_stall/eco_top.tcl, write_verilog)}
    stompbox_fec,netlist_power     {make handoff (scripts/handoff/netlist.tcl, write_verilog -include_pwr_gnd)}
    stompbox_fec,parasitics        {make eco-top (eco/decoder_stall/eco_top.tcl, extract_parasitics with rcx_patterns.rules)}
    stompbox_fec,constraints_func  {copy of constraints/stompbox_fec_func.sdc}
    stompbox_fec,constraints_shift {copy of constraints/stompbox_fec_shift.sdc}
}

# ---------------------------------------------------------------------
# Source state
# ---------------------------------------------------------------------
set commit [exec git rev-parse HEAD]
set state  [expr {[exec git status --porcelain --untracked-files=no] eq "" ? "clean" : "modified"}]

# ---------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------
set channel [open $manifest w]
puts $channel [join {file view corner command commit worktree md5} \t]
foreach file $files {
    set level [lindex [file split $file] end-1]
    set view ""
    foreach {pattern kind corner} $kinds {
        if {[regexp $pattern $file]} {
            set view $kind
            break
        }
    }
    if {$view eq "" || ![dict exists $commands $level,$view]} {
        puts stderr "manifest: no origin known for $file"
        exit 1
    }
    set checksum [lindex [exec md5sum $file] 0]
    set relative [string range $file [string length $handoff_dir/] end]
    puts $channel [join [list $relative $view $corner [dict get $commands $level,$view] $commit $state $checksum] \t]
}
close $channel
