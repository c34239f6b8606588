# =====================================================================
# utilization.tcl   floorplan utilization of one placed level
# =====================================================================

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
switch -- $level {
    fec_lane     { source flow/settings.tcl }
    stompbox_fec { source flow/top/settings.tcl }
    default {
        puts "FAIL  LEVEL must be fec_lane or stompbox_fec, not '$level'"
        exit 1
    }
}
# The top's flow removes synthesis buffers before global placement, so its
# floorplan netlist is read from the grid stage, the last one that holds it.
set stage   [expr {$level eq "stompbox_fec" ? "grid" : "placed"}]
set layout  [expr {[info exists ::env(LAYOUT)]  ? $::env(LAYOUT)  : "$build_dir/$stage.def"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth.v"}]
set tolerance 0.015

proc um {value} { ord::dbu_to_microns $value }

# ---------------------------------------------------------------------
# Layout and netlist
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
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
    puts "FAIL  $layout holds no rows"
    exit 1
}

# Cells that repair added after the floorplan are not in the synthesized netlist.
if {[catch {open $netlist} channel]} {
    puts "FAIL  cannot read $netlist"
    exit 1
}
set netlist_cells [dict create]
foreach {match name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+(\S+)\s*\($} [read $channel]] {
    dict set netlist_cells [string map {\\ {}} $name] 1
}
close $channel
if {[dict size $netlist_cells] == 0} {
    puts "FAIL  $netlist names no standard cell"
    exit 1
}

# ---------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------
# Spare cells are not part of the netlist, and are reported beside it.
set netlist_area 0.0
set placed_area  0.0
set spare_area   0.0
set spare_cells  0
set found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|tap)} [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_g\d+_} [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_cells
        continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[dict exists $netlist_cells [string map {\\ {}} [$inst getName]]]} {
        set netlist_area [expr {$netlist_area + $area}]
        incr found
    }
}
if {$found < 0.9 * [dict size $netlist_cells]} {
    puts "FAIL  only $found of [dict size $netlist_cells] synthesized cells found in $layout"
    exit 1
}

# ---------------------------------------------------------------------
# Placeable area
# ---------------------------------------------------------------------
# Rows less whatever a macro, its halo or a hard placement blockage covers.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set row_area 0.0
set placeable_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    set covered {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y1 > [$box yMin] && $y0 < [$box yMax] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
            lappend covered [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
        }
    }
    set free [$box dx]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $reach)}]
        if {$x1 > $x0} {
            set free [expr {$free - ($x1 - $x0)}]
            set reach $x1
        }
    }
    set placeable_area [expr {$placeable_area + [um $free] * [um [$box dy]]}]
}

# ---------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------
# Both levels are held to the specification's starting utilization, not to
# the figure that their own floorplan derived. The lane's width is still
# checked against its setting, which the top's outline derives.
set target 0.53
set basis "the specification's [format %.2f $target]"
set failures {}
if {$level eq "fec_lane"} {
    set die [$block getDieArea]
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set width [um [$die dx]]
    set expected_width [expr {floor($lane_die_width / $site_width) * $site_width}]
    if {abs($width - $expected_width) > 0.005} {
        lappend failures [format "die width %.2f um, the setting gives %.2f um" $width $expected_width]
    }
}

set measured [expr {$netlist_area / $placeable_area}]
puts [format "info  %s: cells %.0f um2 of the netlist, %.0f um2 placed, rows %.0f um2, placeable %.0f um2" \
    $level $netlist_area $placed_area $row_area $placeable_area]
puts [format "info  %s: utilization %.4f at the floorplan, %.4f as placed" \
    $level $measured [expr {$placed_area / $placeable_area}]]
puts [format "info  %s: spare cells %d, %.0f um2, %.2f%% of the netlist's cell area, utilization %.4f with them" \
    $level $spare_cells $spare_area [expr {100.0 * $spare_area / $netlist_area}] \
    [expr {($netlist_area + $spare_area) / $placeable_area}]]
if {abs($measured - $target) > $tolerance} {
    lappend failures [format "utilization %.4f, more than %.3f from %s" $measured $tolerance $basis]
}

puts [format "FIGURE utilization_%s %.4f" $level $measured]
puts [format "FIGURE spare_area_%s %.1f" $level $spare_area]
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "pass  $level utilization against $basis"
exit 0
