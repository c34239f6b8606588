# =====================================================================
# clock_signoff.tcl   top clock reports on sign-off's slow parasitics
# =====================================================================

# The finish stage's clock reports, read again with the slow SPEF of the
# top's sign-off run in place of the flow's extraction, and the unshared
# clock path of the 20 worst band paths held to its limit.
foreach name {LAYOUT_DIR SIGNOFF_DIR OUT UNSHARED_LIMIT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set stage_input   $::env(LAYOUT_DIR)/final.odb
set stage_corners {slow fast}
set stage_scenes  1
set flow_level    top
source flow/load.tcl
source flow/top/clock_report.tcl
source flow/top/clock_paths.tcl

set out $::env(OUT)
file mkdir $out
set spef $::env(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
if {![file readable $spef]} {
    puts "FAIL  cannot read $spef"
    exit 1
}
set block [ord::get_db_block]
read_spef $spef

set unshared [report_shared_clock $out/shared_clock.rpt func_slow 20]
report_top_clock $out/tree.rpt
puts [format "FIGURE unshared_clock_ns %.3f" $unshared]
puts "info  $stage_input with $spef: $out/shared_clock.rpt, $out/tree.rpt"
if {$unshared > $::env(UNSHARED_LIMIT)} {
    puts [format "FAIL  unshared clock path %.3f ns, over %.3f ns" $unshared $::env(UNSHARED_LIMIT)]
    exit 1
}
puts [format "pass  unshared clock path %.3f ns, within %.3f ns" $unshared $::env(UNSHARED_LIMIT)]
