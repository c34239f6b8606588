# =====================================================================
# monitor_gate.tcl   monitor gate driver cells and their places
# =====================================================================

set db [ord::get_db]
set monitor_inst [$block findInst u_monitor]
set gate_iterm   [$monitor_inst findITerm gate]
set gate_net     [$gate_iterm getNet]
set gate_pin     [$gate_iterm getBBox]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# ---------------------------------------------------------------------
# Gating cell
# ---------------------------------------------------------------------
# Synthesis gates the flop with test_mode in a NOR with an inverted input,
# whose rising output passes two PMOS in series and trails its fall by about
# 100 ps. An AND of the flop and the inverted test_mode rises through a
# single inverter stage, so both edges of the pulse see nearly the same
# delay. test_mode is static in every mode, so its inverter is not timed.
set driver [net_driver $gate_net]
set gating [$driver getInst]
set gating_master [[$gating getMaster] getName]
if {$gating_master eq $monitor_gating_cell} {
    set gate_flop_net [[$gating findITerm A] getNet]
} elseif {$gating_master eq "sg13g2_nor2b_1" || $gating_master eq "sg13g2_nor2b_2"} {
    set gate_flop_net [[$gating findITerm B_N] getNet]
    set test_net      [[$gating findITerm A] getNet]
    odb::dbInst_destroy $gating

    set enable_net [odb::dbNet_create $block monitor_gate_enable]
    set inverter [odb::dbInst_create $block [$db findMaster $monitor_test_inverter] monitor_test_inverter]
    [$inverter findITerm A] connect $test_net
    [$inverter findITerm Y] connect $enable_net
    set gating [odb::dbInst_create $block [$db findMaster $monitor_gating_cell] monitor_gate_driver]
    [$gating findITerm A] connect $gate_flop_net
    [$gating findITerm B] connect $enable_net
    [$gating findITerm X] connect $gate_net
} elseif {[string match "sg13g2_and2_*" $gating_master]} {
    # Where the inverted test_mode also feeds other logic, synthesis gives
    # an AND behind a shared inverter. It is replaced by the same cells as
    # the NOR, with an inverter of its own.
    set gate_flop_net [[$gating findITerm A] getNet]
    set enable_net    [[$gating findITerm B] getNet]
    if {[[[net_driver $gate_flop_net] getInst] findITerm CLK] eq "NULL"} {
        set gate_flop_net [[$gating findITerm B] getNet]
        set enable_net    [[$gating findITerm A] getNet]
    }
    set test_inverter [[net_driver $enable_net] getInst]
    if {![string match "sg13g2_inv_*" [[$test_inverter getMaster] getName]]} {
        error "monitor gate's AND takes [[$test_inverter getMaster] getName], expected an inverter of test_mode"
    }
    set test_net [[$test_inverter findITerm A] getNet]
    odb::dbInst_destroy $gating

    set enable_net [odb::dbNet_create $block monitor_gate_enable]
    set inverter [odb::dbInst_create $block [$db findMaster $monitor_test_inverter] monitor_test_inverter]
    [$inverter findITerm A] connect $test_net
    [$inverter findITerm Y] connect $enable_net
    set gating [odb::dbInst_create $block [$db findMaster $monitor_gating_cell] monitor_gate_driver]
    [$gating findITerm A] connect $gate_flop_net
    [$gating findITerm B] connect $enable_net
    [$gating findITerm X] connect $gate_net
} else {
    error "monitor gate is driven by $gating_master, expected an AND or a NOR with an inverted input"
}
set gate_flop [[net_driver $gate_flop_net] getInst]
if {[$gate_flop findITerm CLK] eq "NULL" || ![string match "u_monitor_control.gate_flop*" [$gate_flop getName]]} {
    error "monitor gate cell is fed by [$gate_flop getName], expected the gate flop"
}

# ---------------------------------------------------------------------
# Flop output
# ---------------------------------------------------------------------
# The flop's other loads, its next state and the scan chain, lie far off
# in the band. A long output wire would make the flop's rise much slower
# than its fall, so a buffer beside the flop takes them over and the flop
# drives only the gating cell and that buffer. Scan stitching adds a load
# later, so the move is repeated then.
proc isolate_gate_flop {} {
    global block db gate_flop_net monitor_state_buffer
    set buffer [$block findInst monitor_state_buffer]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [$db findMaster $monitor_state_buffer] monitor_state_buffer]
        [$buffer findITerm A] connect $gate_flop_net
        [$buffer findITerm X] connect [odb::dbNet_create $block monitor_gate_state]
    }
    set state_net [[$buffer findITerm X] getNet]
    set moved 0
    foreach iterm [$gate_flop_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $buffer || [$inst getName] eq "monitor_gate_driver"} {
            continue
        }
        $iterm disconnect
        $iterm connect $state_net
        incr moved
    }
    foreach bterm [$gate_flop_net getBTerms] {
        $bterm disconnect
        $bterm connect $state_net
        incr moved
    }
    puts "monitor gate flop: $moved loads moved behind [$buffer getName]"
    return $buffer
}
set state_buffer [isolate_gate_flop]

# ---------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------
# The flop and its gating cell stand just west of the halo, in the row that
# faces the gate pin, so that the pulse's two edges take the same short
# wire. The buffer of the flop's other loads and the test_mode inverter
# stand west of the flop.
set gate_y [expr {([$gate_pin yMin] + [$gate_pin yMax]) / 2}]
set halo_west [expr {[[$monitor_inst getBBox] xMin] - [ord::microns_to_dbu $monitor_halo]}]
set facing ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $gate_y && $gate_y < [$box yMax] && [$box xMin] < $halo_west &&
        ($facing eq "" || [$box xMin] > [[$facing getBBox] xMin])} {
        set facing $row
    }
}
if {$facing eq ""} {
    error "no row west of the monitor halo faces the gate pin"
}
set box [$facing getBBox]
set site_width [[$facing getSite] getWidth]
set x [expr {min($halo_west, [$box xMax])}]
foreach inst [list $gating $gate_flop $state_buffer [$block findInst monitor_test_inverter]] {
    if {$inst eq "NULL"} {
        continue
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    $inst setOrient [$facing getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    puts "monitor gate: [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]"
}

# Repair keeps the gating cells as chosen. The flop is held after the tree,
# which would not build through a flop under dont_touch.
set_dont_touch [list [$gating getName] monitor_test_inverter]
