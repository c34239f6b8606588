# =====================================================================
# signoff_layout.tcl   layout checksum recorded by a sign-off run
# =====================================================================

package require json

# Returns the sha256 that the run in run_dir recorded for def, and raises
# an error unless the run read def as it stands now. The run's report keys
# its inputs by the path that the configuration names, relative to the
# project root.
proc signoff_layout_sum {run_dir def} {
    if {![file isdirectory $run_dir]} {
        error "no sign-off run folder $run_dir"
    }
    set report $run_dir/report.json
    if {![file readable $report]} {
        error "the sign-off run in $run_dir has no report.json"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} data] || ![dict exists $data inputs]} {
        error "$report gives no inputs"
    }
    set inputs [dict get $data inputs]
    if {![dict exists $inputs $def]} {
        error "the sign-off run in $run_dir did not read $def"
    }
    if {![file readable $def]} {
        error "cannot read $def"
    }
    set run_sum    [dict get $inputs $def]
    set layout_sum [lindex [exec sha256sum $def] 0]
    if {$run_sum ne $layout_sum} {
        error "the sign-off run in $run_dir read another $def (sha256 $run_sum, now $layout_sum): run sign-off on this layout first"
    }
    return $run_sum
}
