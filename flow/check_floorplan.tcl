# =====================================================================
# check_floorplan.tcl   placed lane against floorplan and scan targets
# =====================================================================

source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/global.def"}]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "pass  $text"
}

# A layout that cannot be read fails the check.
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
    puts "FAIL  $layout holds no placed design"
    exit 1
}
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }

# ---------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend banks $inst
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]] && ![regexp {^spare_g\d+_} [$inst getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
if {$row_area <= 0} {
    fail "no placement rows"
} else {
    puts [format "info  utilization %.4f (cells %.0f um2, rows %.0f um2)" \
        [expr {$cell_area / $row_area}] $cell_area $row_area]
}

# ---------------------------------------------------------------------
# Outline width
# ---------------------------------------------------------------------
set die        [$block getDieArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set width      [um [expr {[$die xMax] - [$die xMin]}]]
set expected   [expr {floor($lane_die_width / $site_width) * $site_width}]
set text [format "die width %.2f um against %.2f um" $width $expected]
if {abs($width - $expected) > 0.005} { fail $text } else { pass $text }

# ---------------------------------------------------------------------
# Bank column
# ---------------------------------------------------------------------
if {[llength $banks] != 2} {
    fail "[llength $banks] banks placed, two expected"
}
set column_west [$die xMax]
foreach inst $banks {
    set name [$inst getName]
    set box  [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    if {[$inst getOrient] ne $bank_orientation} {
        fail "$name is placed [$inst getOrient], $bank_orientation expected"
    }
    if {abs([um [$box xMax]] - ([um [$die xMax]] - $core_margin_x)) > 0.01} {
        fail "$name ends at x [um [$box xMax]], the east core edge is at [expr {[um [$die xMax]] - $core_margin_x}]"
    }

    # The signal pins must face west, towards the logic column.
    set pin_west [$box xMax]
    set pin_east [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_west [expr {min($pin_west, [$pin_box xMin])}]
        set pin_east [expr {max($pin_east, [$pin_box xMax])}]
    }
    if {$pin_east > [$box xMin] + [ord::microns_to_dbu 1.0]} {
        fail "$name has signal pins up to [um [expr {$pin_east - [$box xMin]}]] um from its west edge"
    } else {
        pass "$name placed [$inst getOrient] on the east edge, pins west"
    }
}
if {[llength $banks] == 2} {
    lassign [lmap inst $banks {$inst getBBox}] first second
    if {[$first xMin] != [$second xMin] || ([$first yMax] > [$second yMin] && [$second yMax] > [$first yMin])} {
        fail "banks do not stand in one column"
    } else {
        pass "banks stacked in one column"
    }
}

# ---------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------
set halo [ord::microns_to_dbu $bank_halo]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells inside a bank halo" } else { pass "bank halos hold no cells" }

# ---------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [expr {[regexp {^dec_} $name] ? "north" : "south"}]
    set found ""
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
                fail "$name lies on $layer, above Metal5"
                incr misplaced
            }
            if {[$box yMin] <= [$die yMin]} { set found south }
            if {[$box yMax] >= [$die yMax]} { set found north }
            if {[$box xMax] > $column_west - $halo} {
                fail "$name lies east of the logic column"
                incr misplaced
            }
        }
    }
    if {$found ne $edge} {
        fail "$name lies on the [expr {$found eq "" ? "no" : $found}] edge, $edge expected"
        incr misplaced
    }
}
if {!$misplaced} { pass "signal pins on their edges over the logic column, Metal5 and below" }

# ---------------------------------------------------------------------
# Routing and supply layers
# ---------------------------------------------------------------------
foreach range [list $signal_layers $clock_layers] {
    set top [lindex [split $range -] end]
    if {[$tech findLayer $top] eq "NULL" || [[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
        fail "routing layers $range reach above Metal5"
    } else {
        pass "routing layers $range"
    }
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no $supply net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [lsort {Metal1 Metal5 TopMetal1}]} {
        fail "$supply grid on $layers, Metal1 Metal5 TopMetal1 expected"
    } else {
        pass "$supply grid on $layers"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} {
        fail "$supply pins on [lsort -unique $pin_layers], TopMetal1 expected"
    } else {
        pass "$supply pins on TopMetal1"
    }
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set scan_masters [dict values $scan_twins]
set plain_masters [dict keys $scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $plain_masters} {
        fail "[$inst getName] is a flop without scan"
    }
    if {$master in $scan_masters} {
        incr scan_flops
    }
}

set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end   [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$start getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$next ne ""} { fail "chain $chain forks at net [$net getName]" }
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || $length > $scan_chain_limit + 1000} {
            fail "chain $chain breaks after $length flops at net [$net getName]"
            break
        }
        incr length
        set last $next
        dict incr clocks [clock_port [$next findITerm CLK]]
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    if {$length > $scan_chain_limit} {
        fail "chain $chain holds $length flops, more than $scan_chain_limit"
    }
    if {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
        fail "chain $chain is clocked from [dict keys $clocks]"
    }
    if {$last ne "" && [regexp {(^|[./])stage1\y} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    pass "chain $chain: $length flops on [dict keys $clocks]"
}
if {$chained != $scan_flops} {
    fail "chains hold $chained of $scan_flops scan flops"
} else {
    pass "chains hold all $scan_flops scan flops"
}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
source flow/check_spares.tcl

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures in $layout"
    exit 1
}
puts "floorplan check: passed on $layout"
exit 0
