# =====================================================================
# check_floorplan.tcl   placed top against floorplan and scan targets
# =====================================================================

source flow/top/settings.tcl
set layout  [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/placed.def"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc pass {text} {
    puts "pass  $text"
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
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
set die  [$block getDieArea]
set core [$block getCoreArea]

proc instances_of {block master_name} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}

proc overlaps {a b} {
    expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}
}

# ---------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - $aspect_ratio) <= 0.01} [format "die %.2f by %.2f um, aspect ratio %.4f against %.2f" [um [$die dx]] [um [$die dy]] $aspect $aspect_ratio]

# Utilization counts the synthesized netlist's cells with their scan twins,
# as the floorplan sizes the band, so cells that the layout later removes
# or adds are left out.
if {[catch {open $netlist} channel]} {
    puts "FAIL  cannot read $netlist"
    exit 1
}
set netlist_text [read $channel]
close $channel
set db [ord::get_db]
set cell_area 0.0
foreach {match master_name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S+\s*\($} $netlist_text] {
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "netlist cell $master_name has no LEF view"
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area <= 0} {
    fail "no placement rows"
} else {
    set measured [expr {$cell_area / $row_area}]
    check {abs($measured - $utilization) <= 0.015} [format "utilization %.4f against %.2f (cells %.0f um2, rows %.0f um2)" $measured $utilization $cell_area $row_area]
}

# ---------------------------------------------------------------------
# Lane row
# ---------------------------------------------------------------------
set lanes [instances_of $block $lane_master]
check {[llength $lanes] == 4} "[llength $lanes] lanes placed, four expected"
set previous ""
set lane_boxes {}
foreach inst $lanes {
    set box [$inst getBBox]
    lappend lane_boxes $box
    check {[$inst getOrient] eq "R0"} "[$inst getName] placed [$inst getOrient], R0 expected"
    set port_rows_above [lmap row [$block getRows] {expr {[[$row getBBox] yMin] > [$box yMin] ? [[$row getBBox] yMin] : [continue]}}]
    if {[llength $port_rows_above] == 0} {
        fail "[$inst getName] has no port row above it"
    } else {
        set clearance [um [expr {[tcl::mathfunc::min {*}$port_rows_above] - [$box yMax]}]]
        check {$clearance >= 3.78 && $clearance < 7.56} \
            [format "%s ends at y %.2f, %.2f um under the port rows" [$inst getName] [um [$box yMax]] $clearance]
    }
    if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        check {[$box yMin] == [$previous yMin]} "[$inst getName] stands in the row"
        check {$channel > 0 && $channel <= 30.0} [format "channel west of %s is %.2f um, 30 um at most" [$inst getName] $channel]
    }
    set previous $box
}

# ---------------------------------------------------------------------
# Band rows
# ---------------------------------------------------------------------
# The band has its whole height of rows, the top one at the lanes' row
# clearance: the row cut must not have taken a row that no halo needs.
if {[llength $lane_boxes]} {
    set lane_floor [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
    set band_ys [dict create]
    set band_ceiling ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $lane_floor} {
            dict set band_ys [$box yMin] 1
            set band_ceiling [expr {$band_ceiling eq "" ? [$box yMax] : max($band_ceiling, [$box yMax])}]
        }
    }
    check {[dict size $band_ys] >= $band_rows} "[dict size $band_ys] band rows under the lanes, $band_rows expected"
    if {$band_ceiling ne ""} {
        set clearance [um [expr {$lane_floor - $band_ceiling}]]
        check {$clearance >= $lane_row_clearance - 0.001} [format "band rows end %.2f um under the lanes, %.2f um at least" $clearance $lane_row_clearance]
    }
}

# ---------------------------------------------------------------------
# Decoder stall gates
# ---------------------------------------------------------------------
# Each lane's stall gate loads its dec_valid and dec_ready nets, which are
# held against repair once the decoder port buffers stand. It must stand in
# the port row above its own lane, beside that lane's decoder port, or one
# of those held nets runs down to the band without a buffer.
set lane_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMin}]]
set port_row_bottom ""
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y > $lane_bottom && ($port_row_bottom eq "" || $row_y < $port_row_bottom)} {
        set port_row_bottom $row_y
    }
}
foreach inst $lanes {
    set valid [$inst findITerm dec_valid]
    set ready [$inst findITerm dec_ready]
    if {$valid eq "NULL" || $ready eq "NULL" || [$valid getNet] eq "NULL" || [$ready getNet] eq "NULL"} {
        fail "[$inst getName] has no dec_valid or dec_ready net"
        continue
    }
    set ready_loads {}
    foreach iterm [[$ready getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            lappend ready_loads [[$iterm getInst] getName]
        }
    }
    set gate_pins {}
    foreach iterm [[$valid getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [[$iterm getInst] getName] in $ready_loads} {
            lappend gate_pins $iterm
        }
    }
    if {[llength $gate_pins] != 1} {
        fail "[$inst getName] has [llength $gate_pins] cells on both its dec_valid and dec_ready nets, one stall gate expected"
        continue
    }
    set gate [[lindex $gate_pins 0] getInst]
    set gate_box [$gate getBBox]
    set lane_box [$inst getBBox]
    set in_row [expr {$port_row_bottom ne "" && [$gate_box yMin] >= $port_row_bottom}]
    set above  [expr {[$gate_box xMin] >= [$lane_box xMin] && [$gate_box xMax] <= [$lane_box xMax]}]
    check {$in_row && $above} [format "stall gate %s of %s at x %.2f, y %.2f, in the port row above its lane" \
        [$gate getName] [$inst getName] [um [$gate_box xMin]] [um [$gate_box yMin]]]
}

# ---------------------------------------------------------------------
# Map banks
# ---------------------------------------------------------------------
set banks [instances_of $block $map_master]
check {[llength $banks] == 2} "[llength $banks] map banks placed, two expected"
foreach inst $banks {
    set box [$inst getBBox]
    set pin_south [$box yMax]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            set pin_south [expr {min($pin_south, [[$iterm getBBox] yMin])}]
        }
    }
    check {[$inst getOrient] eq $map_orientation} "[$inst getName] placed [$inst getOrient], $map_orientation expected"
    check {[$box yMin] == [$core yMin]} "[$inst getName] stands on the south core edge"
    check {$pin_south >= [$box yMax] - [ord::microns_to_dbu 1.0]} "[$inst getName] has its signal pins on its north edge"
    check {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} "[$inst getName] lies west of the die middle"
}

# ---------------------------------------------------------------------
# Monitor and its halo
# ---------------------------------------------------------------------
set monitors [instances_of $block $monitor_master]
check {[llength $monitors] == 1} "[llength $monitors] monitors placed, one expected"
set monitor [lindex $monitors 0]
set monitor_box [$monitor getBBox]
check {[$monitor getOrient] eq "R0"} "monitor placed [$monitor getOrient], R0 expected with pins west"
check {[$monitor_box xMax] >= [$die xMax] - [ord::microns_to_dbu [expr {$core_margin_x + 1.0}]] && [$monitor_box yMin] == [$core yMin]} \
    "monitor stands in the southeast core corner"

set halo [ord::microns_to_dbu $monitor_halo]
set halo_box [odb::Rect]
$halo_box init [expr {max([$die xMin], [$monitor_box xMin] - $halo)}] [expr {max([$die yMin], [$monitor_box yMin] - $halo)}] \
    [expr {min([$die xMax], [$monitor_box xMax] + $halo)}] [expr {min([$die yMax], [$monitor_box yMax] + $halo)}]

set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$halo_box xMin] && [$box yMin] <= [$halo_box yMin] &&
        [$box xMax] >= [$halo_box xMax] && [$box yMax] >= [$halo_box yMax]} {
        set hard_blockage 1
    }
}
check {$hard_blockage} "a hard placement blockage covers the monitor halo"

set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $halo_box]} {
        incr intruders
    }
}
check {$intruders == 0} "$intruders cells inside the monitor halo"

# Each signal layer must be obstructed over the halo ring, less the pin window.
set ring_area [expr {double([$halo_box dx]) * [$halo_box dy] - double([$monitor_box getDX]) * [$monitor_box getDY]}]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0.0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [overlaps $box $halo_box] && ![overlaps $box $monitor_box]} {
            set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
        }
    }
    set least [expr {$layer_name in {Metal2 Metal3} ? 0.80 : 0.999}]
    check {$covered >= $least * $ring_area} [format "%s obstructed over %.1f%% of the monitor halo" $layer_name [expr {100.0 * $covered / $ring_area}]]
}

# Only VSS and VDD_MON may cross the monitor and its halo on the top metals.
set crossing 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[overlaps $box $halo_box]} {
            incr crossing
        }
    }
}
check {$crossing == 0} "$crossing core VDD shapes over the monitor halo"
foreach supply {VSS VDD_MON} {
    set over 0
    set net [$block findNet $supply]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && [overlaps $box $monitor_box]} {
                    incr over
                }
            }
        }
    }
    check {$over > 0} "$supply has a TopMetal2 strap over the monitor"
}

# ---------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------
set band_top [expr {[lindex [lsort -integer [lmap box $lane_boxes {$box yMin}]] 0]}]
set register_west [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
set register_east [$halo_box xMin]
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal2"} {
                    fail "$name supply pin on $layer, TopMetal2 expected"
                    incr misplaced
                }
                continue
            }
            if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer TopMetal1] getRoutingLevel]} {
                fail "$name lies on $layer, above TopMetal1"
                incr misplaced
            }
            set edge ""
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[regexp {^dm_} $name]} {
                set good [expr {$edge eq "west" && [$box yMax] <= $band_top}]
            } elseif {[regexp {^dec(\d)_} $name -> lane]} {
                set lane_box [lindex $lane_boxes $lane]
                set good [expr {$edge eq "north" && $x >= [$lane_box xMin] && $x <= [$lane_box xMax]}]
            } elseif {[regexp {^reg_} $name]} {
                set good [expr {$edge eq "south" && $x >= $register_west && $x <= $register_east}]
            } else {
                set good [expr {$edge eq "south"}]
            }
            if {!$good} {
                fail "$name lies on the [expr {$edge eq "" ? "no" : $edge}] edge at x [um $x]"
                incr misplaced
            }
        }
    }
}
check {$misplaced == 0} "pins on their edges and sides"
set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
check {abs($clock_x - $middle) <= 0.05 * [$die dx]} [format "clk_core at x %.2f, die middle %.2f" [um $clock_x] [um $middle]]

# ---------------------------------------------------------------------
# Routing and supply layers
# ---------------------------------------------------------------------
foreach range [list $signal_layers $clock_layers] {
    set top [lindex [split $range -] end]
    check {[$tech findLayer $top] ne "NULL" && [[$tech findLayer $top] getRoutingLevel] <= [[$tech findLayer TopMetal1] getRoutingLevel]} \
        "routing layers $range end at TopMetal1 or below"
}
set signal_on_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} { incr signal_on_top }
        }
    }
}
check {$signal_on_top == 0} "$signal_on_top signal shapes on TopMetal2"
foreach supply {VDD VSS VDD_MON} {
    set net [$block findNet $supply]
    check {$net ne "NULL" && [llength [$net getBTerms]] > 0} "$supply is a supply net with a block pin"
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

# The next scan flop or the chain's scan_out port, found through the buffers
# that repair may have put on a flop output.
proc next_link {net port} {
    set found {}
    set ended 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                set ended 1
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $found] + $ended > 1} { return [list fork ""] }
    if {$ended} { return [list end ""] }
    if {[llength $found] == 1} { return [list flop [lindex $found 0]] }
    return [list none ""]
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
for {set chain 0} {$chain <= $core_scan_chains} {incr chain} {
    set expected [expr {$chain < $core_scan_chains ? "clk_core" : "clk_reg"}]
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
    while 1 {
        lassign [next_link $net "scan_out\[$chain\]"] kind next
        if {$kind eq "end"} {
            break
        }
        if {$kind eq "fork"} {
            fail "chain $chain forks after $length flops"
            break
        }
        if {$kind eq "none" || $length > $scan_chain_limit + 1000} {
            fail "chain $chain breaks after $length flops at net [$net getName]"
            break
        }
        incr length
        set last $next
        dict incr clocks [clock_port [$next findITerm CLK]]
        set net [[$next findITerm Q] getNet]
    }
    incr chained $length
    check {$length > 0 && $length <= $scan_chain_limit} "chain $chain holds $length flops, $scan_chain_limit at most"
    check {[dict keys $clocks] eq $expected} "chain $chain is clocked from [dict keys $clocks], $expected expected"
    if {$last ne "" && [regexp {(^|[./])stage1\y} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
check {$chained == $scan_flops} "chains hold $chained of $scan_flops scan flops"

# ---------------------------------------------------------------------
# Revision byte
# ---------------------------------------------------------------------
# Its sixteen tie cells stand fixed in one block next to their readers, and
# each bit's net sits on exactly one cell of its pair.
set revision_limit 50.0
set revision_cells [lmap inst [$block getInsts] {expr {[regexp {^u_registers\.u_revision\.u_bit\d_(high|low)$} [$inst getName]] ? $inst : [continue]}}]
check {[llength $revision_cells] == 16} "[llength $revision_cells] revision tie cells, 16 expected"
set revision_value 0
set revision_loose 0
set revision_pairs_wrong 0
set revision_far 0
if {[llength $revision_cells]} {
    set box [[lindex $revision_cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set driven [dict create]
    set loads {}
    foreach inst $revision_cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {![$inst isFixed]} {
            incr revision_loose
        }
        regexp {u_bit(\d)_(high|low)$} [$inst getName] -> bit level
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set bit_loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $bit_loads]} {
                dict lappend driven $bit $level
                lappend loads {*}$bit_loads
            }
        }
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set levels [expr {[dict exists $driven $bit] ? [dict get $driven $bit] : {}}]
        if {[llength $levels] != 1} {
            incr revision_pairs_wrong
        } elseif {$levels eq "high"} {
            set revision_value [expr {$revision_value | (1 << $bit)}]
        }
    }
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set farthest 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] lx ly
        set farthest [expr {max($farthest, abs($lx - $centre_x) + abs($ly - $centre_y))}]
    }
    check {$revision_loose == 0 && [um [expr {$x1 - $x0}]] <= 40.0 && [um [expr {$y1 - $y0}]] <= 2 * 3.78 + 0.01} \
        [format "revision tie cells fixed in one block of %.2f by %.2f um, %d not fixed" \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $revision_loose]
    check {$revision_pairs_wrong == 0} [format "revision byte 0x%02X, %d pairs without exactly one connected cell" \
        $revision_value $revision_pairs_wrong]
    check {[llength $loads] > 0 && [um $farthest] <= $revision_limit} \
        [format "revision readers (%d) within %.1f um of the block, at most %.1f" [llength $loads] [um $farthest] $revision_limit]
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
