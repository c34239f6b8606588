# =====================================================================
# spare_cells.tcl   fixed spare cell groups for metal-only changes
# =====================================================================

set stage_step scan
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# ---------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------
# Every group holds the same gates; the flops are the design's own scan
# twin. Each kind fills the lower row of the group or the upper one.
set flop_master [dict get $scan_twins sg13g2_dfrbpq_1]
set group_cells [list \
    flop  $flop_master     $spare_flops_per_group lower \
    mux   sg13g2_mux2_1    2 lower \
    xor   sg13g2_xor2_1    1 lower \
    buf   sg13g2_buf_4     1 lower \
    nand  sg13g2_nand2_1   4 upper \
    nor   sg13g2_nor2_1    4 upper \
    inv   sg13g2_inv_1     4 upper \
    aoi   sg13g2_a21oi_1   2 upper]
set tie_fanout 8

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_net   [[$block findBTerm clk_core] getNet]
if {$scan_enable eq "NULL" || $clock_net eq "NULL"} {
    error "spare cells: scan_en or clk_core has no net"
}

# ---------------------------------------------------------------------
# Rows and keep-outs
# ---------------------------------------------------------------------
# Rows already leave out the macros and their halos. Placement blockages
# and the columns that global routing finds crowded are kept clear too.
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_top [expr {[info exists band_rows] ? [dbu [expr {$core_margin_y + $band_rows * [um $row_height]}]] : [[$block getCoreArea] yMax]}]

set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $row_top} {
        continue
    }
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear_columns_of {columns} {
    global spare_column_clearance
    lmap column $columns {
        lassign $column west east
        list [dbu [expr {$west - $spare_column_clearance}]] [dbu [expr {$east + $spare_column_clearance}]]
    }
}

# A span of rows y0 and the one above, from x0 to x1, is free when both rows
# cover it and no keep-out or crowded column touches it.
proc span_free {y0 x0 x1} {
    global row_spans row_height keepouts clear_columns
    foreach y [list $y0 [expr {$y0 + $row_height}]] {
        if {![dict exists $row_spans $y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $row_spans $y] {
            lassign $span sx0 sx1
            if {$sx0 <= $x0 && $sx1 >= $x1} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
    }
    set y1 [expr {$y0 + 2 * $row_height}]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$kx0 < $x1 && $kx1 > $x0 && $ky0 < $y1 && $ky1 > $y0} {
            return 0
        }
    }
    foreach column $clear_columns {
        lassign $column cx0 cx1
        if {$cx0 < $x1 && $cx1 > $x0} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------
# Group footprint
# ---------------------------------------------------------------------
set widths {lower 0 upper 0}
foreach {kind master count row} $group_cells {
    dict incr widths $row [expr {$count * [[$db findMaster $master] getWidth]}]
}
set low_inputs 0
foreach {kind master count row} $group_cells {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" \
                && [$mterm getName] ni {SCD SCE CLK RESET_B}} {
            incr low_inputs $count
        }
    }
}
set low_ties  [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($spare_flops_per_group + $tie_fanout - 1) / $tie_fanout}]
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
dict incr widths upper [expr {($low_ties + $high_ties) * $tie_width}]
set group_width [expr {max([dict get $widths lower], [dict get $widths upper])}]

# ---------------------------------------------------------------------
# Group places
# ---------------------------------------------------------------------
# Each line of groups stands on the row at its fraction of the rows'
# height. Its groups are centred on equal shares of the row's free length
# and moved to the nearest free place, east or west, on the site grid.
proc free_length {y} {
    global row_spans
    set length 0
    foreach span [dict get $row_spans $y] {
        lassign $span x0 x1
        set length [expr {$length + $x1 - $x0}]
    }
    return $length
}

proc position_at {y offset} {
    global row_spans
    foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
        lassign $span x0 x1
        if {$offset <= $x1 - $x0} {
            return [expr {$x0 + $offset}]
        }
        set offset [expr {$offset - ($x1 - $x0)}]
    }
    return [lindex [lindex [dict get $row_spans $y] end] 1]
}

proc nearest_free {y x_centre width} {
    global site_width row_spans
    set origin [lindex [lsort -integer -index 0 [dict get $row_spans $y]] 0 0]
    set start [expr {$origin + (($x_centre - $width / 2 - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step < 20000} {incr step} {
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
            if {[span_free $y $x [expr {$x + $width}]]} {
                return $x
            }
        }
    }
    error "spare cells: no free place near [um $x_centre] um in the row at [um $y] um"
}

set places {}
foreach {fraction count line_columns} $spare_lines {
    set clear_columns [clear_columns_of [concat $spare_clear_columns $line_columns]]
    set index [expr {int($fraction * [llength $row_ys])}]
    set index [expr {min($index, [llength $row_ys] - 2)}]
    set y [lindex $row_ys $index]
    set length [free_length $y]
    for {set group 0} {$group < $count} {incr group} {
        set centre [position_at $y [expr {round(($group + 0.5) * $length / $count)}]]
        set x [nearest_free $y $centre $group_width]
        lappend places [list $x $y]
        lappend keepouts [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
    }
}

# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------
proc row_orient {y x} {
    global row_spans
    foreach span [dict get $row_spans $y] {
        lassign $span x0 x1 orient
        if {$x0 <= $x && $x1 > $x} {
            return $orient
        }
    }
    error "spare cells: no row at [um $x], [um $y] um"
}

proc place_cell {inst x y} {
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set report [open $report_dir/spare_cells.rpt w]
puts $report [format "%-10s %10s %10s %6s %8s" group x_um y_um cells area_um2]
set total_cells 0
set total_area 0.0
set group 0
foreach place $places {
    lassign $place group_x group_y
    set prefix [format "spare_g%02d" $group]
    set cursor [dict create lower $group_x upper $group_x]
    set low_pins {}
    set high_pins {}
    set cells {}
    foreach {kind master count row} $group_cells {
        set master_object [$db findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master_object ${prefix}_$kind$index]
            set y [expr {$row eq "lower" ? $group_y : $group_y + $row_height}]
            place_cell $inst [dict get $cursor $row] $y
            dict incr cursor $row [$master_object getWidth]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch -- [$mterm getName] {
                    CLK     { $iterm connect $clock_net }
                    SCE     { $iterm connect $scan_enable }
                    SCD     { }
                    RESET_B { lappend high_pins $iterm }
                    default { lappend low_pins $iterm }
                }
            }
        }
    }

    # Tie cells, none with more than the fanout limit of inputs
    set ties 0
    foreach {level master output pins} [list low sg13g2_tielo L_LO $low_pins high sg13g2_tiehi L_HI $high_pins] {
        set master_object [$db findMaster $master]
        set level_ties 0
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set inst [odb::dbInst_create $block $master_object ${prefix}_tie$ties]
            place_cell $inst [dict get $cursor upper] [expr {$group_y + $row_height}]
            dict incr cursor upper [$master_object getWidth]
            set net [odb::dbNet_create $block ${prefix}_$level$level_ties]
            incr level_ties
            [$inst findITerm $output] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $inst
            incr ties
        }
    }

    # Repair must neither remove nor resize the gates and ties. The flops
    # stay open to it, because scan stitching and the clock tree connect
    # them later.
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne $flop_master} {
            $inst setDoNotTouch 1
        }
    }

    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    puts $report [format "%-10s %10.2f %10.2f %6d %8.1f" $prefix [um $group_x] [um $group_y] [llength $cells] $area]
    incr total_cells [llength $cells]
    set total_area [expr {$total_area + $area}]
    incr group
}
# Cells round a group stand at a lower density, so that the group's own
# wiring, and the routes of a later change in metal, find tracks beside it.
# The margin is a ring of four blockages, since a fixed cell may not stand
# under one.
foreach place $places {
    lassign $place x0 y0
    set x1 [expr {$x0 + $group_width}]
    set y1 [expr {$y0 + 2 * $row_height}]
    set margin [dbu $spare_group_margin]
    foreach region [list \
            [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] $y0] \
            [list [expr {$x0 - $margin}] $y1 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
            [list [expr {$x0 - $margin}] $y0 $x0 $y1] \
            [list $x1 $y0 [expr {$x1 + $margin}] $y1]] {
        create_blockage -region [lmap value $region {um $value}] -max_density $spare_margin_density
    }
}

puts $report [format "%-10s %10s %10s %6d %8.1f" total "" "" $total_cells $total_area]
close $report
puts [exec cat $report_dir/spare_cells.rpt]

write_db  $build_dir/spares.odb
write_def $build_dir/spares.def
