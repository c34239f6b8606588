# =====================================================================
# spare_congestion.tcl   overflow of global routing beside spare groups
# =====================================================================

source flow/top/settings.tcl
set layout     [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.def"}]
set congestion [expr {[info exists ::env(CONGESTION)] ? $::env(CONGESTION) : "$report_dir/congestion.rpt"}]
set clearance 20.0

proc um {value} { ord::dbu_to_microns $value }

# ---------------------------------------------------------------------
# Layout and the router's report
# ---------------------------------------------------------------------
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout
} message]} {
    puts "FAIL  cannot read $layout: $message"
    exit 1
}
set block [ord::get_db_block]
if {[catch {open $congestion} channel]} {
    puts "FAIL  cannot read $congestion"
    exit 1
}
set text [read $channel]
close $channel

# Each entry names its type and ends with the edge's box. An entry without
# a box is an unread line, which fails the check.
set edges {}
set entries [regexp -all {violation type} $text]
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend edges [list $x0 $y0 $x1 $y1]
}
if {[llength $edges] != $entries} {
    puts "FAIL  $congestion holds $entries entries but [llength $edges] boxes"
    exit 1
}

# ---------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[dict exists $groups $number]} {
        lassign [dict get $groups $number] gx0 gy0 gx1 gy1
        lassign $corners cx0 cy0 cx1 cy1
        set corners [list [expr {min($gx0, $cx0)}] [expr {min($gy0, $cy0)}] [expr {max($gx1, $cx1)}] [expr {max($gy1, $cy1)}]]
    }
    dict set groups $number $corners
}
if {[dict size $groups] != $spare_groups} {
    puts "FAIL  $layout holds [dict size $groups] spare groups, $spare_groups expected"
    exit 1
}

# ---------------------------------------------------------------------
# Distance
# ---------------------------------------------------------------------
# The gap between an overflowing edge's box and a group's outline.
set near 0
set columns [dict create]
foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    dict incr columns [expr {int($ex0 / 100) * 100}]
    dict for {number box} $groups {
        lassign $box gx0 gy0 gx1 gy1
        set dx [expr {max(0.0, $gx0 - $ex1, $ex0 - $gx1)}]
        set dy [expr {max(0.0, $gy0 - $ey1, $ey0 - $gy1)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$gap < $clearance} {
            incr near
            puts [format "info  edge %.1f, %.1f to %.1f, %.1f um lies %.1f um from spare group %s" $ex0 $ey0 $ex1 $ey1 $gap $number]
        }
    }
}
set spread [lmap column [lsort -integer [dict keys $columns]] {format "%d:%d" $column [dict get $columns $column]}]
puts "info  [llength $edges] overflowing edges by 100 um column from x: $spread"
puts [format "FIGURE overflow_edges %d" [llength $edges]]
puts [format "FIGURE overflow_edges_near_spares %d" $near]
if {$near} {
    puts [format "FAIL  %d overflowing edges within %.0f um of a spare group" $near $clearance]
    exit 1
}
puts [format "pass  no overflowing edge within %.0f um of the %d spare groups" $clearance [dict size $groups]]
exit 0
