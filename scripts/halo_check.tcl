# =====================================================================
# halo_check.tcl   cells and routing inside the monitor halo
# =====================================================================

source flow/top/settings.tcl
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.odb"}]

if {![file readable $layout] || [catch {read_db $layout} message]} {
    puts "FAIL  cannot read $layout"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  $layout holds no design"
    exit 1
}

# ---------------------------------------------------------------------
# Monitor and halo
# ---------------------------------------------------------------------
set monitors [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $monitor_master ? $inst : [continue]}}]
if {[llength $monitors] != 1} {
    puts "FAIL  [llength $monitors] instances of $monitor_master, one expected"
    exit 1
}
set monitor [lindex $monitors 0]
set monitor_box [$monitor getBBox]
set die [$block getDieArea]
set depth [ord::microns_to_dbu $monitor_halo]
set halo [list \
    [expr {max([$die xMin], [$monitor_box xMin] - $depth)}] \
    [expr {max([$die yMin], [$monitor_box yMin] - $depth)}] \
    [expr {min([$die xMax], [$monitor_box xMax] + $depth)}] \
    [expr {min([$die yMax], [$monitor_box yMax] + $depth)}]]

proc um {value} { format %.2f [ord::dbu_to_microns $value] }

# Shapes that touch the halo only along its edge stay outside.
proc inside {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

proc place {x0 y0 x1 y1} {
    return "([um $x0] [um $y0]) to ([um $x1] [um $y1]) um"
}

set failures {}
proc fail {message} {
    global failures
    if {[llength $failures] < 20} {
        puts "FAIL  $message"
    }
    lappend failures $message
}

# ---------------------------------------------------------------------
# Monitor nets
# ---------------------------------------------------------------------
# Every signal pin must be on a net whose routing reaches the pin.
set own_nets [dict create]
set supply_pins [dict create]
foreach iterm [$monitor getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$net ne "NULL"} {
            set pin [$iterm getBBox]
            dict set supply_pins [$net getName] [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        }
        continue
    }
    if {$net eq "NULL"} {
        fail "monitor pin [$mterm getName] is not connected"
        continue
    }
    dict set own_nets [$net getName] 1
    set pin [$iterm getBBox]
    set reached 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]]} {
                set reached 1
                break
            }
        }
    }
    if {!$reached} {
        fail "monitor pin [$mterm getName] has no wire of [$net getName] on it"
    }
}
if {[dict size $own_nets] == 0} {
    fail "the monitor has no signal nets"
}

# ---------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------
set cells 0
foreach inst [$block getInsts] {
    if {$inst eq $monitor} {
        continue
    }
    set box [$inst getBBox]
    if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]} {
        incr cells
        fail "[$inst getName] ([[$inst getMaster] getName]) at [place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# The monitor's own signal nets may run anywhere in the halo. Of the supply
# nets, VSS and VDD_MON may cross it with their TopMetal2 straps and may
# drop TopVia2 cuts onto the monitor's own pin of their net. Nothing else
# of any net may lie there, the core VDD included.
proc shape_name {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    if {[$shape getTechVia] ne "NULL"} {
        return [[$shape getTechVia] getName]
    }
    return [[$shape getVia] getName]
}

proc box_name {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    if {[$box getTechVia] ne "NULL"} {
        return [[$box getTechVia] getName]
    }
    return [[$box getBlockVia] getName]
}

proc supply_allowed {net_name box} {
    global supply_pins
    if {$net_name ni {VSS VDD_MON}} {
        return 0
    }
    if {![$box isVia]} {
        return [expr {[[$box getTechLayer] getName] eq "TopMetal2"}]
    }
    set via [$box getTechVia]
    if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2" || ![dict exists $supply_pins $net_name]} {
        return 0
    }
    return [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] [dict get $supply_pins $net_name]]
}

set wires 0
set supply_shapes 0
set own_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set own [dict exists $own_nets $net_name]

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $halo]} {
                continue
            }
            if {$own} {
                incr own_shapes
                continue
            }
            incr wires
            fail "$net_name [shape_name $shape] at [place [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
        }
    }

    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax] $halo]} {
                continue
            }
            if {$own} {
                incr own_shapes
                continue
            }
            if {[supply_allowed $net_name $box]} {
                incr supply_shapes
                continue
            }
            incr wires
            fail "$net_name special [box_name $box] at [place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
    }
}

# ---------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------
lassign $halo x0 y0 x1 y1
puts "info  halo [place $x0 $y0 $x1 $y1] round [$monitor getName]"
puts "info  [dict size $own_nets] monitor signal nets with $own_shapes shapes in the halo, $supply_shapes VSS and VDD_MON strap and via shapes"
puts "FIGURE halo_cells $cells"
puts "FIGURE halo_foreign_shapes $wires"
if {[llength $failures] > 20} {
    puts "FAIL  [expr {[llength $failures] - 20}] more not listed"
}
if {[llength $failures]} {
    exit 1
}
puts "pass  no cell and no foreign routing in the monitor halo"
exit 0
