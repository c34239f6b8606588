# =====================================================================
# revision_bit.tcl   metal-only move of revision bits
# =====================================================================

# A trial of the change that the integration notes describe: bits 0 and 1
# of the revision byte move from their tie-low cells to their tie-high
# cells, so that ID reads 0x5BFEC007, a value that no release uses. Only
# nets and wires change, and every cell, fill included, keeps its place.
set stage_input   build/stompbox_fec/final.odb
set flow_level    top
source flow/load.tcl

set out_dir build/revision_bit
file mkdir $out_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------
set moved_bits {0 1}
set moves {}
global_route -start_incremental
foreach bit $moved_bits {
    set high [$block findInst u_registers.u_revision.u_bit${bit}_high]
    set low  [$block findInst u_registers.u_revision.u_bit${bit}_low]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit: tie cell pair not found"
    }
    set bit_net [[$low findITerm L_LO] getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        error "revision bit $bit: its net is not on the low cell"
    }

    # The flow holds the pair under dont_touch against repair, so the
    # change lifts it and sets it again.
    $high setDoNotTouch 0
    $low  setDoNotTouch 0
    set readers [lmap iterm [$bit_net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]

    # The high cell's output carries a net of its own with no load, which goes.
    set open_net [[$high findITerm L_HI] getNet]
    [$high findITerm L_HI] disconnect
    if {$open_net ne "NULL" && [llength [$open_net getITerms]] == 0 && [llength [$open_net getBTerms]] == 0} {
        odb::dbNet_destroy $open_net
    }

    [$low findITerm L_LO] disconnect
    [$high findITerm L_HI] connect $bit_net
    if {[$bit_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$bit_net getWire]
    }
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
    lappend moves "revision bit $bit: net [$bit_net getName] moved to [$high getName], readers $readers"
}
global_route -end_incremental

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
foreach move $moves {
    puts $move
}

write_db  $out_dir/final.odb
write_def $out_dir/final.def
