# =====================================================================
# check_spares.tcl   spare cell groups against the floorplan targets
# =====================================================================

# Sourced by a level's floorplan check, or run on its own with FLOW_LEVEL
# and CHECK_DEF, for a layout that is not yet placed.
set spares_alone [expr {![info exists block]}]
if {$spares_alone} {
    set flow_level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "lane"}]
    source [dict get {lane flow/settings.tcl top flow/top/settings.tcl} $flow_level]
    set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/spares.def"}]
    set failures {}
    proc fail {text} {
        lappend ::failures $text
        puts "FAIL  $text"
    }
    proc pass {text} {
        puts "pass  $text"
    }
    proc um {value} { ord::dbu_to_microns $value }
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
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        puts "FAIL  $layout holds no design"
        exit 1
    }
}

# ---------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------
# A group holds the design's scan flop with reset, the gates below and tie
# cells, none of which may drive more than the fanout limit.
set spare_flop_master sg13g2_sdfrbpq_1
set spare_gate_counts {
    sg13g2_nand2_1 4
    sg13g2_nor2_1  4
    sg13g2_inv_1   4
    sg13g2_mux2_1  2
    sg13g2_a21oi_1 2
    sg13g2_xor2_1  1
    sg13g2_buf_4   1
}
set spare_tie_limit 8
set spare_group_span 100.0

set spare_groups_found [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        dict lappend spare_groups_found [scan $number %d] $inst
    }
}
set text "[dict size $spare_groups_found] spare groups, $spare_groups expected"
if {[dict size $spare_groups_found] != $spare_groups} { fail $text } else { pass $text }

set spare_cells 0
set spare_area 0.0
set misfilled 0
set loose 0
set spread 0
set group_centres {}
dict for {number members} $spare_groups_found {
    set counts [dict create]
    set x0 ""
    foreach inst $members {
        set master [$inst getMaster]
        dict incr counts [$master getName]
        incr spare_cells
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {![$inst isFixed]} {
            incr loose
            puts "info  [$inst getName] is not fixed"
        }
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set expected [dict merge $spare_gate_counts [list $spare_flop_master $spare_flops_per_group]]
    dict for {master count} $expected {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
            incr misfilled
            puts "info  group $number holds $found $master, $count expected"
        }
    }
    foreach master {sg13g2_tielo sg13g2_tiehi} {
        if {![dict exists $counts $master]} {
            incr misfilled
            puts "info  group $number holds no $master"
        }
    }
    if {[um [expr {$x1 - $x0}]] > $spare_group_span || [um [expr {$y1 - $y0}]] > $spare_group_span} {
        incr spread
        puts [format "info  group %d spreads over %.1f by %.1f um" $number [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    }
    lappend group_centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $number $x0 $y0 $x1 $y1]
}
set text "$misfilled spare groups with a wrong set of cells"
if {$misfilled} { fail $text } else { pass $text }
set text "$loose spare cells not fixed, $spread groups not together"
if {$loose || $spread} { fail $text } else { pass $text }
puts [format "info  spare cells %d, area %.1f um2" $spare_cells $spare_area]

# ---------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------
# Data and select inputs sit on tie-low nets, flop resets on tie-high nets.
# A flop's scan enable is the port's net, its clock is connected, and once
# the chains are stitched its scan input is too.
proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^sg13g2_tie(hi|lo)$} [[[$other getInst] getMaster] getName] -> level]} {
            return $level
        }
    }
    return ""
}

# The port that drives a pin through buffers, as repair left them
proc port_through_buffers {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set iterm ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [regexp {^sg13g2_buf_} [[[$other getInst] getMaster] getName]]} {
                set iterm [[$other getInst] findITerm A]
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

set stitched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_flop_master && ![regexp {^spare_g} [$inst getName]]} {
        if {[[$inst findITerm SCD] getNet] ne "NULL"} {
            set stitched 1
            break
        }
    }
}
set untied 0
set overdriven 0
dict for {number members} $spare_groups_found {
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie(hi|lo)$} $master_name]} {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach other [[$iterm getNet] getITerms] {
                        if {[$other isInputSignal]} {
                            incr loads
                        }
                    }
                }
            }
            if {$loads > $spare_tie_limit} {
                incr overdriven
                puts "info  [$inst getName] drives $loads inputs"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            switch -- $pin {
                CLK     { set good [expr {$net ne "NULL"}] }
                SCE     { set good [expr {[port_through_buffers $iterm] eq "scan_en"}] }
                SCD     { set good [expr {!$stitched || $net ne "NULL"}] }
                RESET_B { set good [expr {[tie_driver $iterm] eq "hi"}] }
                default { set good [expr {[tie_driver $iterm] eq "lo"}] }
            }
            if {!$good} {
                incr untied
                puts "info  [$inst getName]/$pin is not connected as a spare input should be"
            }
        }
    }
}
set text "$untied spare inputs not tied or connected"
if {$untied} { fail $text } else { pass $text }
set text "$overdriven spare tie cells over $spare_tie_limit inputs"
if {$overdriven} { fail $text } else { pass $text }
if {!$stitched} {
    puts "info  chains not yet stitched: spare scan inputs not checked"
}

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------
# No group may touch a macro's halo, a placement blockage or a column kept
# clear for routing.
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    switch -- [$master getName] {
        fec_lane        { set depth $lane_halo }
        process_monitor { set depth $monitor_halo }
        default         { set depth [expr {[info exists map_halo] ? $map_halo : $bank_halo}] }
    }
    set grow [ord::microns_to_dbu $depth]
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach column $spare_clear_columns {
    lassign $column west east
    set die [$block getDieArea]
    lappend keepouts [list "column [format %.0f $west] to [format %.0f $east] um" \
        [ord::microns_to_dbu [expr {$west - $spare_column_clearance}]] [$die yMin] \
        [ord::microns_to_dbu [expr {$east + $spare_column_clearance}]] [$die yMax]]
}
set intruding 0
foreach centre $group_centres {
    lassign $centre cx cy number x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout name kx0 ky0 kx1 ky1
        if {$kx0 < $x1 && $kx1 > $x0 && $ky0 < $y1 && $ky1 > $y0} {
            incr intruding
            puts "info  group $number touches the keep-out of $name"
        }
    }
}
set text "$intruding spare group keep-out intrusions"
if {$intruding} { fail $text } else { pass $text }

# ---------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------
# Every place in a row of standard cells, at steps of one micron, lies
# within the reach of a group's centre (Manhattan). The top's port row is
# no part of the band and is left out.
set row_ceiling [expr {[info exists band_rows] \
    ? [ord::microns_to_dbu [expr {$core_margin_y + $band_rows * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]] \
    : [[$block getDieArea] yMax]}]
set step [ord::microns_to_dbu 1.0]
set worst 0
set worst_at ""
if {[llength $group_centres]} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $row_ceiling} {
            continue
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x1 [$box xMax]
        for {set x [$box xMin]} {1} {incr x $step} {
            set x [expr {min($x, $x1)}]
            set nearest ""
            foreach centre $group_centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_at [format "%.1f, %.1f um" [um $x] [um $y]]
            }
            if {$x >= $x1} {
                break
            }
        }
    }
}
set text [format "farthest row place from a spare group %.1f um (at %s), at most %.1f" [um $worst] $worst_at $spare_reach]
if {![llength $group_centres] || [um $worst] > $spare_reach} { fail $text } else { pass $text }

if {$spares_alone} {
    if {[llength $failures]} {
        puts "spare check: [llength $failures] failures in $layout"
        exit 1
    }
    puts "spare check: passed on $layout"
    exit 0
}
