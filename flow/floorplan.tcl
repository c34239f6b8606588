# =====================================================================
# floorplan.tcl   lane outline, bank column, rows and pins
# =====================================================================

source flow/load.tcl
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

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
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------
# Turned by 90 degrees, a bank is as wide as its master is high.
set bank       [$db findMaster $bank_master]
set bank_width  [ord::dbu_to_microns [$bank getHeight]]
set bank_height [ord::dbu_to_microns [$bank getWidth]]
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

set column_height [expr {2 * $bank_height + $bank_gap}]
set core_height   [expr {ceil($column_height / $row_height) * $row_height}]
set die_width     [expr {floor($lane_die_width / $site_width) * $site_width}]
set die_height    [expr {$core_height + 2 * $core_margin_y}]
set core_width    [expr {$die_width - 2 * $core_margin_x}]
set logic_width   [expr {$core_width - $bank_halo - $bank_width}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ---------------------------------------------------------------------
# Banks, keep-out and pins
# ---------------------------------------------------------------------
source flow/place_macros.tcl
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
source flow/place_pins.tcl

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-28s %12.2f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-28s %12.2f um" "die width"   $die_width]
puts $report [format "%-28s %12.2f um" "die height"  $die_height]
puts $report [format "%-28s %12.2f um" "logic column width" $logic_width]
puts $report [format "%-28s %12.2f um2" "placeable area" $row_area]
puts $report [format "%-28s %12.4f" "utilization" [expr {$cell_area / $row_area}]]
close $report
puts [exec cat $report_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
