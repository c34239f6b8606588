# =====================================================================
# global_place.tcl   monitor gate cells, global placement, scan chains
# =====================================================================

set stage_input build/stompbox_fec/grid.odb
set flow_level top
source flow/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Monitor gate flop and driver
# ---------------------------------------------------------------------
source flow/top/monitor_gate.tcl

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# Synthesis buffered its nets before any cell had a place. They are taken
# out so that the placer sees the logic alone, and repair buffers the
# placed nets again.
remove_buffers

# The placer makes room for the routes it sees at this stage, and the clock
# tree, repair and diodes add to them later, so it aims below full use.
global_placement -density $place_density -routability_driven \
    -routability_target_rc_metric $place_route_target

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
source flow/scan_stitch.tcl
isolate_gate_flop

# ---------------------------------------------------------------------
# Revision byte
# ---------------------------------------------------------------------
# The sixteen tie cells stand together, fixed, bits 0 to 3 in one row and
# 4 to 7 in the row above, at the free place nearest the cells that read
# them, so that a metal change of a bit stays short.
set revision_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[regexp {^u_registers\.u_revision\.u_bit\d_(high|low)$} [$inst getName]] ? $inst : [continue]}}]]
if {[llength $revision_cells] != 16} {
    error "revision byte: [llength $revision_cells] tie cells found, 16 expected"
}
set sum_x 0
set sum_y 0
set readers 0
foreach inst $revision_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr readers
            }
        }
    }
}
if {$readers == 0} {
    error "revision byte: no cell reads it"
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pair_width 0
foreach inst [lrange $revision_cells 0 7] {
    incr pair_width [[$inst getMaster] getWidth]
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set centre_x [expr {$sum_x / $readers}]
set centre_y [expr {$sum_y / $readers}]
set revision_place ""
set best ""
foreach y [dict keys $row_spans] {
    if {![dict exists $row_spans [expr {$y + $row_height}]]} {
        continue
    }
    foreach span [dict get $row_spans $y] {
        lassign $span x0 x1
        for {set x $x0} {$x + $pair_width <= $x1} {incr x $site_width} {
            set cost [expr {abs($x + $pair_width / 2 - $centre_x) + abs($y + $row_height - $centre_y)}]
            if {$best ne "" && $cost >= $best} {
                continue
            }
            set free 1
            foreach upper [dict get $row_spans [expr {$y + $row_height}]] {
                lassign $upper ux0 ux1
                set free [expr {$ux0 <= $x && $ux1 >= $x + $pair_width}]
                if {$free} {
                    break
                }
            }
            foreach box $fixed_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$free && $bx0 < $x + $pair_width && $bx1 > $x && $by0 < $y + 2 * $row_height && $by1 > $y} {
                    set free 0
                }
            }
            if {$free} {
                set best $cost
                set revision_place [list $x $y]
            }
        }
    }
}
if {$revision_place eq ""} {
    error "revision byte: no free place for its tie cells"
}
lassign $revision_place place_x place_y
set cursor [dict create 0 $place_x 1 $place_x]
foreach inst $revision_cells {
    regexp {u_bit(\d)_} [$inst getName] -> bit
    set level [expr {$bit >= 4}]
    set y [expr {$place_y + $level * $row_height}]
    foreach span [dict get $row_spans $y] {
        lassign $span x0 x1 orient
        if {$x0 <= [dict get $cursor $level] && $x1 > [dict get $cursor $level]} {
            $inst setOrient $orient
        }
    }
    $inst setLocation [dict get $cursor $level] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict incr cursor $level [[$inst getMaster] getWidth]
}
puts [format "revision byte: tie cells at %.2f, %.2f um, %d readers centred at %.2f, %.2f um" \
    [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y] $readers \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# The stitched chains move the flops little, so one more pass settles them.
global_placement -density $place_density -routability_driven \
    -routability_target_rc_metric $place_route_target -incremental

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_slack.rpt

write_db  $build_dir/global.odb
write_def $build_dir/global.def
