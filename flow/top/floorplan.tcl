# =====================================================================
# floorplan.tcl   top outline, lane row, south band and pins
# =====================================================================

set flow_level top
source flow/load.tcl
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# ---------------------------------------------------------------------
# Cell area with scan flops
# ---------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# The lane row sets the height above the band, and the band is as high as
# the top cells at the target utilization need, once the die is 1.6 times as
# wide as it is high. Map banks and the monitor keep-out come off the band.
set lane    [$db findMaster $lane_master]
set map     [$db findMaster $map_master]
set monitor [$db findMaster $monitor_master]
set lane_width     [um [$lane getWidth]]
set lane_height    [um [$lane getHeight]]
set map_width      [um [$map getWidth]]
set map_height     [um [$map getHeight]]
set monitor_width  [um [$monitor getWidth]]
set monitor_height [um [$monitor getHeight]]
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set map_keepout     [expr {2 * ($map_width + 2 * $map_halo) * ($map_height + $map_halo) + $map_gap * ($map_height + $map_halo)}]
set monitor_keepout [expr {($monitor_width + $monitor_halo) * ($monitor_height + $monitor_halo)}]
set band_area       [expr {$cell_area / $utilization + $map_keepout + $monitor_keepout}]

# Rows above the lanes hold the decoder ports' buffers, one row clear of
# the lanes' edge. They count in the height like the band, so that the
# outline keeps its 1.6:1 aspect ratio.
set port_strip  [expr {($port_rows + 1) * $row_height}]

# aspect * (lane_height + lane_halo + port_strip + band + 2 margin_y) - 2 margin_x = core width
# core width * band = band area
set fixed_height [expr {$lane_height + $lane_halo + $port_strip + 2 * $core_margin_y}]
set a $aspect_ratio
set b [expr {$aspect_ratio * $fixed_height - 2 * $core_margin_x}]
set c [expr {-$band_area}]
set band_exact  [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set band_height [expr {$band_rows * $row_height}]
set die_height  [expr {$band_height + $fixed_height}]
set die_width   [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set derived_lane_width [expr {($core_width - 3 * $lane_channel) / 4}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ---------------------------------------------------------------------
# Lanes, map banks, monitor and pins
# ---------------------------------------------------------------------
source flow/top/place_macros.tcl
cut_rows -halo_width_x $map_halo -halo_width_y $map_halo

# The lanes hang from the rows' north edge, which lies 2.52 um under the
# core's (491 whole rows), so they stand 2.52 um lower than the outline puts
# them, and the cut with the halo of 10.08 um takes the band's top row.
# Every band row segment is restored that no map bank or monitor halo
# overlaps and that keeps the lanes' row clearance (two rows).
set restored_rows 0
set core_box [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo_dbu [dbu [expr {[[$inst getMaster] getName] eq $lane_master ? $lane_row_clearance : $map_halo}]]
        lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
            [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    }
}
set site_dbu [$site getWidth]
for {set index 0} {$index < $band_rows} {incr index} {
    set row_y0 [dbu [expr {$core_margin_y + $index * $row_height}]]
    set row_y1 [dbu [expr {$core_margin_y + ($index + 1) * $row_height}]]
    set free [list [list [$core_box xMin] [$core_box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ky0 >= $row_y1 || $ky1 <= $row_y0} {
            continue
        }
        set next {}
        foreach span $free {
            lassign $span fx0 fx1
            if {$kx1 <= $fx0 || $kx0 >= $fx1} {
                lappend next $span
                continue
            }
            if {$kx0 > $fx0} { lappend next [list $fx0 $kx0] }
            if {$kx1 < $fx1} { lappend next [list $kx1 $fx1] }
        }
        set free $next
    }
    set standing [lmap row [$block getRows] {expr {[[$row getBBox] yMin] == $row_y0 ? $row : [continue]}}]
    foreach span $free {
        lassign $span fx0 fx1
        set covered 0
        foreach row $standing {
            set box [$row getBBox]
            if {[$box xMin] < $fx1 && [$box xMax] > $fx0} {
                set covered 1
            }
        }
        if {$covered} {
            continue
        }
        set x0 [expr {[$core_box xMin] + int(ceil(double($fx0 - [$core_box xMin]) / $site_dbu)) * $site_dbu}]
        set sites [expr {($fx1 - $x0) / $site_dbu}]
        if {$sites <= 0} {
            continue
        }
        odb::dbRow_create $block band_row_${index}_$restored_rows $site $x0 $row_y0 \
            [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites $site_dbu
        puts [format "band row %d restored: y %.2f um, x %.2f to %.2f um" $index \
            [um $row_y0] [um $x0] [um [expr {$x0 + $sites * $site_dbu}]]]
        incr restored_rows
    }
}
puts "band row segments restored after the cut: $restored_rows"

# Rows beside the lanes are removed, so that the channels stay free for the
# lane buses and the clock. All top cells stand in the band, but for the
# decoder ports' buffers in the row above the lanes.
set band_top [dbu [expr {$core_margin_y + $band_height}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $band_top} {
        odb::dbRow_destroy $row
    }
}
set core_box [$block getCoreArea]
set site_count [expr {[$core_box dx] / [$site getWidth]}]
for {set index 0} {$index < $port_rows} {incr index} {
    set row_y [dbu [expr {$core_margin_y + $core_height - ($port_rows - $index) * $row_height}]]
    odb::dbRow_create $block port_row_$index $site [$core_box xMin] $row_y \
        [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [$site getWidth]
}
source flow/top/monitor_keepout.tcl
source flow/top/place_pins.tcl

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
set row_area 0.0
set band_row_ys {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $band_top} {
        dict set band_row_ys [[$row getBBox] yMin] 1
    }
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set band_row_count [dict size $band_row_ys]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-32s %12.2f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-32s %12.2f um2" "map bank keep-out"          $map_keepout]
puts $report [format "%-32s %12.2f um2" "monitor keep-out"           $monitor_keepout]
puts $report [format "%-32s %12.2f um"  "lane height"                $lane_height]
puts $report [format "%-32s %12.2f um"  "band height"                $band_height]
puts $report [format "%-32s %12.2f um"  "band height at target"      $band_exact]
puts $report [format "%-32s %12.2f um"  "die height"                 $die_height]
puts $report [format "%-32s %12.2f um"  "die width"                  $die_width]
puts $report [format "%-32s %12.4f"     "aspect ratio"               [expr {$die_width / $die_height}]]
puts $report [format "%-32s %12.2f um"  "lane width, derived"        $derived_lane_width]
puts $report [format "%-32s %12.2f um"  "lane width, abstract"       $lane_width]
puts $report [format "%-32s %12.2f um"  "lane channel"               $lane_channel]
puts $report [format "%-32s %12.2f um"  "lane row end gap"           $row_end_gap]
puts $report [format "%-32s %12d"      "band rows"                  $band_row_count]
puts $report [format "%-32s %12d"      "band row segments restored" $restored_rows]
puts $report [format "%-32s %12.2f um2" "placeable area"             $row_area]
puts $report [format "%-32s %12.4f"     "utilization"                [expr {$cell_area / $row_area}]]
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
