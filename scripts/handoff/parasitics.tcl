# =====================================================================
# parasitics.tcl   hand-off SPEF of one corner from sign-off
# =====================================================================

source [file join [file dirname [info script]] .. signoff_layout.tcl]

if {[llength $argv] != 4} {
    puts stderr "handoff: parasitics.tcl takes RUN_DIR DEF CORNER TARGET"
    exit 1
}
lassign $argv run_dir def corner target

# An earlier copy is removed first, so that a failed check leaves no SPEF
# behind in the hand-off folder.
file delete -force $target

if {[catch {signoff_layout_sum $run_dir $def} layout_sum]} {
    puts stderr "handoff: $layout_sum"
    exit 1
}
set spef $run_dir/parasitics/$corner.spef
if {![file readable $spef]} {
    puts stderr "handoff: the sign-off run in $run_dir wrote no $corner.spef"
    exit 1
}

# The copy is dated now, not as the run wrote it, so that the manifest
# that lists it is written again.
file mkdir [file dirname $target]
file copy $spef $target.part
file mtime $target.part [clock seconds]
file rename -force $target.part $target
puts "handoff: $target copied from $spef (run on $def, sha256 [string range $layout_sum 0 11])"
