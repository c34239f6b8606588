# =====================================================================
# power_grid.tcl   top rails, straps, lane and macro grids
# =====================================================================

set stage_input build/stompbox_fec/spares.odb
set flow_level top
source flow/load.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------
# VDD_MON is the monitor's own supply and a third supply of the block.
if {[$block findNet VDD_MON] eq "NULL"} {
    set monitor_supply [odb::dbNet_create $block VDD_MON]
    $monitor_supply setSpecial
    $monitor_supply setSigType POWER
}
add_global_connection -net VDD     -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -pin_pattern {^VSS$} -ground
add_global_connection -net VDD     -pin_pattern {^VDD!$}
add_global_connection -net VDD     -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS     -pin_pattern {^VSS!$}
add_global_connection -net VDD_MON -inst_pattern {.*} -pin_pattern {^VDD_MON$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MON

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
# Metal1 rails and TopMetal1 straps serve the band. The TopMetal2 straps
# run over the whole die and are the block's VDD and VSS pins. The first
# pair puts VSS over the monitor, where it joins the monitor's VSS pin, and
# VDD just north of the monitor halo, so that no core VDD strap crosses it.
# The lanes' own TopMetal1 straps join the TopMetal2 straps over them, and
# these reach the band's grid only through a VDD and VSS pair of TopMetal1
# straps up the middle of each channel between the lanes. The band's own
# straps are spaced at a twelfth of the lane pitch and placed so that each
# channel falls midway between two of them.
set lane_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] \
    {expr {[[$inst getMaster] getName] eq $lane_master ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]}}]]
set lane_pitch     [ord::dbu_to_microns [expr {[lindex $lane_boxes 1 0] - [lindex $lane_boxes 0 0]}]]
set channel_middle [ord::dbu_to_microns [expr {([lindex $lane_boxes 0 1] + [lindex $lane_boxes 1 0]) / 2}]]
set core_west      [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set topmetal1_pitch [expr {$lane_pitch / $topmetal1_lane_straps}]
proc on_grid {value} { expr {round($value / 0.005) * 0.005} }
set topmetal1_offset [on_grid [expr {fmod($channel_middle - $core_west - $topmetal1_pitch / 4 - $topmetal1_width / 2 + $lane_pitch, $topmetal1_pitch)}]]
set channel_offset   [on_grid [expr {$channel_middle - $core_west - $topmetal1_width - $channel_strap_gap / 2}]]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $lane_pitch \
    -offset $channel_offset -spacing $channel_strap_gap -nets {VDD VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset $topmetal2_offset -spacing $topmetal2_spacing \
    -nets {VSS VDD} -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
puts [format "band TopMetal1 straps every %.3f um from %.3f um, channel pairs every %.3f um from %.3f um" \
    $topmetal1_pitch $topmetal1_offset $lane_pitch $channel_offset]

# ---------------------------------------------------------------------
# Lane grid
# ---------------------------------------------------------------------
# Each lane's supply pins are its TopMetal1 straps, which the core
# TopMetal2 straps cross.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------
# Map bank grid
# ---------------------------------------------------------------------
# The banks' supply pins run upright on Metal4. One pair of Metal5 stripes
# crosses the array supply and one the periphery supply, and both rise to
# the band's TopMetal1 straps. The rest of Metal5 stays free for the lane
# buses.
define_pdn_grid -name map_banks -macro -cells $map_master -voltage_domains CORE
add_pdn_stripe -grid map_banks -layer Metal5 -width $map_metal5_width -pitch $map_metal5_pitch \
    -offset $map_metal5_offset -spacing $map_metal5_spacing -number_of_straps 2 -nets {VDD VSS}
add_pdn_connect -grid map_banks -layers {Metal4 Metal5}
add_pdn_connect -grid map_banks -layers {Metal5 TopMetal1}

pdngen

# The channel straps run to the die's edges, where they would become pins
# too. The block's supply pins are the TopMetal2 straps alone.
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                odb::dbBox_destroy $box
            }
        }
        if {[llength [$pin getBoxes]] == 0} {
            odb::dbBPin_destroy $pin
        }
    }
}

# ---------------------------------------------------------------------
# Monitor supply
# ---------------------------------------------------------------------
# The monitor gets no macro grid, because that would cut the core VSS strap
# short of it and takes no strap of a secondary supply. Its VDD_MON strap is
# drawn here from the monitor's west edge to the east die edge, where it is
# the block's VDD_MON pin, and stacked vias join each TopMetal2 strap to the
# monitor pin of its net below it.
set topmetal2   [$tech findLayer TopMetal2]
set top_via     [$tech findVia TopVia2EWNS]
set via_pitch   [ord::microns_to_dbu 2.86]
set via_margin  [ord::microns_to_dbu 1.0]
set monitor_inst [$block findInst u_monitor]
set monitor_box  [$monitor_inst getBBox]
set die          [$block getDieArea]

proc pin_box {inst pin_name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin_name} {
            return [$iterm getBBox]
        }
    }
    error "[$inst getName] has no pin $pin_name"
}

proc join_to_pin {swire strap pin} {
    global top_via via_pitch via_margin
    set x0 [expr {max([$strap xMin], [$pin xMin]) + $via_margin}]
    set x1 [expr {min([$strap xMax], [$pin xMax]) - $via_margin}]
    set y0 [expr {max([$strap yMin], [$pin yMin]) + $via_margin}]
    set y1 [expr {min([$strap yMax], [$pin yMax]) - $via_margin}]
    set count 0
    for {set x $x0} {$x <= $x1} {incr x $via_pitch} {
        for {set y $y0} {$y <= $y1} {incr y $via_pitch} {
            odb::dbSBox_create $swire $top_via $x $y STRIPE
            incr count
        }
    }
    if {$count == 0} {
        error "no room for a via between the strap and the pin"
    }
    return $count
}

# VDD_MON strap and pin
set monitor_supply [$block findNet VDD_MON]
set strap_south [expr {[$monitor_box yMin] + [ord::microns_to_dbu $monitor_strap_offset]}]
set strap_north [expr {$strap_south + [ord::microns_to_dbu $monitor_strap_width]}]
set monitor_wire [odb::dbSWire_create $monitor_supply ROUTED]
set monitor_strap [odb::dbSBox_create $monitor_wire $topmetal2 [$monitor_box xMin] $strap_south [$die xMax] $strap_north STRIPE]
set vias [join_to_pin $monitor_wire $monitor_strap [pin_box $monitor_inst VDD_MON]]
puts "VDD_MON strap joined to the monitor by $vias vias"

set monitor_pin [$block findBTerm VDD_MON]
if {$monitor_pin eq "NULL"} {
    set monitor_pin [odb::dbBTerm_create $monitor_supply VDD_MON]
}
$monitor_pin setSigType POWER
$monitor_pin setIoType INOUT
set pin_shape [odb::dbBPin_create $monitor_pin]
odb::dbBox_create $pin_shape $topmetal2 [expr {[$die xMax] - [ord::microns_to_dbu $monitor_strap_width]}] $strap_south [$die xMax] $strap_north
$pin_shape setPlacementStatus FIRM

# VSS strap over the monitor
set ground_pin [pin_box $monitor_inst VSS]
set vias 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $topmetal2 &&
            [$box yMin] >= [$ground_pin yMin] && [$box yMax] <= [$ground_pin yMax] &&
            [$box xMin] <= [$ground_pin xMin] && [$box xMax] >= [$ground_pin xMax]} {
            incr vias [join_to_pin $swire $box $ground_pin]
        }
    }
}
if {$vias == 0} {
    error "no core VSS strap crosses the monitor's VSS pin"
}
puts "core VSS strap joined to the monitor by $vias vias"

check_power_grid -net VDD
check_power_grid -net VSS
check_power_grid -net VDD_MON

write_db $build_dir/grid.odb
write_def $build_dir/grid.def
