# =====================================================================
# change.tcl   queries and connections of the release 2.3 change
# =====================================================================

# Sourced by the ECO stage and by the global route comparison, inside an
# incremental global route, with the start database loaded as block.

proc um {value} { ord::dbu_to_microns $value }

# ---------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Spare groups by number, each with its cells' centre
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}
proc group_centre {number} {
    global groups
    set xs {}
    set ys {}
    foreach inst [dict get $groups $number] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc nearest_group {point} {
    global groups
    set best ""
    foreach number [dict keys $groups] {
        set reach [distance $point [group_centre $number]]
        if {$best eq "" || $reach < $best_reach} {
            set best $number
            set best_reach $reach
        }
    }
    return $best
}

# The nets of a signal's buffer tree: the root and every net behind a
# buffer or a pair of inverters on it, each with the same value.
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                set middle [[$inst findITerm Y] getNet]
                set loads [lmap load [$middle getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
                if {[llength $loads] != 1 || ![string match sg13g2_inv_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    continue
                }
                set next [[[lindex $loads 0] getInst] findITerm Y]
                set next [$next getNet]
            } else {
                continue
            }
            if {$next ne "NULL" && [lsearch -exact $found $next] < 0} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

# The root of the buffer tree that a net belongs to
proc tree_root {net} {
    while {1} {
        set source [driver $net]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
}

# Inputs that a net drives, against the fanout limit of 8
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set fanout_limit 8

# The net of the tree whose driver stands nearest the point, among those
# with room for one more load
proc nearest_leaf {root point} {
    global fanout_limit
    set best NULL
    foreach net [tree_nets $root] {
        if {[load_count $net] >= $fanout_limit} {
            continue
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            set reach [expr {1 << 40}]
        } else {
            set reach [distance $point [centre [$source getInst]]]
        }
        if {$best eq "NULL" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq "NULL"} {
        error "eco: no net of [$root getName]'s tree has room for another load"
    }
    return $best
}

# ---------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------
# The set term is formed at the band group nearest the input buffer, whose
# skid entry flop it reads. The clear strobe and the read term are formed
# at the group nearest the register unit's cells that they read and feed:
# the read data register of STATUS bit 5 and the drivers of its old next
# state, the STATUS address decode, the write decode and the register
# load. The read data register alone lies as near group 10, in the
# crowded columns west of the unit, where the change's nets left an
# overflowing edge on the group in the global route comparison.
set skid_flop    [find_inst {u_input.skid_valid$_DFF_PP0_}]
set read_flop    [find_inst {u_registers.register_read_data[5]$_DFFE_PP0P_}]
set input_cells  {}
foreach inst [$block getInsts] {
    if {[string match u_input.* [$inst getName]]} {
        lappend input_cells $inst
    }
}
set xs [lmap inst $input_cells {lindex [centre $inst] 0}]
set ys [lmap inst $input_cells {lindex [centre $inst] 1}]
set input_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                       [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
set input_group    [nearest_group $input_centre]
set register_cells [list $read_flop]
foreach name {_08921_ _00202_ _00252_ _00231_} {
    lappend register_cells [[driver [find_net $name]] getInst]
}
set xs [lmap inst $register_cells {lindex [centre $inst] 0}]
set ys [lmap inst $register_cells {lindex [centre $inst] 1}]
set register_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set register_group [nearest_group $register_centre]
if {$input_group eq $register_group} {
    error "eco: one spare group ($input_group) is nearest both the input buffer and the register unit"
}
set input_at    [group_centre $input_group]
set register_at [group_centre $register_group]
puts [format "eco: input buffer centre (%.1f, %.1f) um, %d cells; nearest group %s at (%.1f, %.1f) um" \
    [um [lindex $input_centre 0]] [um [lindex $input_centre 1]] [llength $input_cells] $input_group \
    [um [lindex $input_at 0]] [um [lindex $input_at 1]]]
puts [format "eco: register unit cells' centre (%.1f, %.1f) um; nearest group %s at (%.1f, %.1f) um" \
    [um [lindex $register_centre 0]] [um [lindex $register_centre 1]] $register_group \
    [um [lindex $register_at 0]] [um [lindex $register_at 1]]]

# ---------------------------------------------------------------------
# Existing nets
# ---------------------------------------------------------------------
# Synthesis names of release 2.2's netlist, whose functions the ECO
# netlist uses as well (eco_netlist.py):
#   _00202_  access address equals STATUS (0x002)
#   _00252_  no write access (access_valid and access_we not both high)
#   _00231_  read data register load: a read access outside the map and
#            the profile scales
#   _08921_  next state of read data bit 5 before the change
# Where layout buffered a net, the leaf nearest the spare gate is taken.
set skid_valid  [[$skid_flop findITerm Q] getNet]
set core_reset  [nearest_leaf [tree_root [[$skid_flop findITerm RESET_B] getNet]] $input_at]
if {[load_count $skid_valid] >= $fanout_limit} {
    error "eco: skid_valid drives [load_count $skid_valid] inputs already"
}
set offered     [nearest_leaf [find_net dm_valid] $input_at]
set status_sel  [nearest_leaf [find_net _00202_] $register_at]
set no_write    [nearest_leaf [find_net _00252_] $register_at]
set read_load   [nearest_leaf [find_net _00231_] $register_at]
set write_bit5  [nearest_leaf [find_net {u_bridge.access_wdata[5]}] $register_at]
set read_old    [[$read_flop findITerm D] getNet]
if {[$read_old getName] ne "_08921_"} {
    error "eco: read data bit 5 D is on [$read_old getName], not on _08921_"
}
foreach {label net} [list "dm_valid leaf" $offered "STATUS select" $status_sel "no write" $no_write \
        "read load" $read_load "write data 5" $write_bit5 "skid_valid" $skid_valid "core reset" $core_reset] {
    set source [driver $net]
    set where [expr {$source eq "NULL" ? "port" : [format "%s at (%.1f, %.1f)" [[$source getInst] getName] \
        [um [lindex [centre [$source getInst]] 0]] [um [lindex [centre [$source getInst]] 1]]]}]
    puts "eco: $label on [$net getName], driven by $where"
}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
# A spare is free while every input is on its group's tie nets (the flop's
# clock and scan pins aside) and no output drives a gate. One already in
# use stops the stage.
proc spare {group kind} {
    set inst [find_inst [format "spare_g%s_%s" $group $kind]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$pin in {CLK SCD SCE}} {
                continue
            }
            if {$net eq "NULL" || ![regexp {^spare_g\d+_(low|high)\d+$} [$net getName]]} {
                error "eco: [$inst getName] is in use: $pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
            }
        } elseif {$net ne "NULL" && ![string match *flop* $kind]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                error "eco: [$inst getName] is in use: $pin drives [$net getName]"
            }
        }
    }
    return $inst
}

set touched  [dict create]
set held     [dict create]
set moved    {}
set used     {}
set new_nets 0

# The tie nets stand under dont_touch, which is lifted for the change
# and set again after routing.
proc touch {net} {
    global touched held
    if {$net eq "NULL"} {
        return
    }
    dict set touched [$net getName] $net
    if {[$net isDoNotTouch]} {
        dict set held [$net getName] $net
        $net setDoNotTouch 0
    }
}

# Connects a pin to a net, and records the net it leaves
# Every pin that changes net is recorded with its old and new net.
set pin_moves {}
proc attach {inst pin net} {
    global pin_moves
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    touch $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    lappend pin_moves [list [$inst getName] $pin $old_name [$net getName]]
    return $old_name
}

# A new net on a spare output
proc output_net {inst pin name} {
    global block new_nets
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    attach $inst $pin $net
    incr new_nets
    return $net
}

proc use {inst function} {
    global used
    $inst setDoNotTouch 0
    lappend used [list [$inst getName] [[$inst getMaster] getName] $function]
    odb::dbStringProperty_create $inst eco_function $function
}

set flop        [spare $input_group flop0]
set set_gate    [spare $input_group nand0]
set delay_cells [lmap kind {inv0 inv1 inv2 inv3} {spare $input_group $kind}]
set hold_gate   [spare $input_group nand1]
set next_gate   [spare $input_group nand2]
set east_buffer [spare $input_group buf0]
set select_gate [spare $register_group nand0]
set clear_gate  [spare $register_group nor0]
set clear_inv   [spare $register_group inv2]
set west_buffer [spare $register_group buf0]
set read_gate   [spare $register_group nand1]
set read_inv    [spare $register_group inv0]
set merge_gate  [spare $register_group aoi0]
set data_inv    [spare $register_group inv1]

use $flop        "STATUS bit 5 register (input back-pressure seen)"
use $set_gate    "set term: not (dm_valid and skid_valid)"
foreach inst $delay_cells position {1 2 3 4} {
    use $inst "hold delay of dm_valid, inverter $position of 4"
}
use $clear_inv   "clear term: no clearing write"
use $hold_gate   "hold term: not (bit 5 and no clearing write)"
use $next_gate   "next state of bit 5"
use $east_buffer "bit 5 driven east to the read path"
use $select_gate "clearing write: not (STATUS address and write data bit 5)"
use $clear_gate  "clearing write of STATUS bit 5"
use $west_buffer "no clearing write, driven west to bit 5"
use $read_gate   "read term: not (STATUS address and bit 5)"
use $read_inv    "read term: STATUS address and bit 5"
use $merge_gate  "read data bit 5, inverted"
use $data_inv    "read data bit 5 next state"

# ---------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------

# Set term and register, at the input group. The demapper's valid comes
# straight from its port buffer, and two inverter pairs lengthen its path
# to the flop for the hold margin at the fast corner. Without them sign-off
# gave +0.018 ns, and with one pair the flow's extraction gave +0.055 ns.
set bit5 [[$flop findITerm Q] getNet]
touch $bit5
set net_offered $offered
foreach inst $delay_cells position {1 2 3 4} {
    set input $net_offered
    set net_offered [output_net $inst Y eco_backpressure_offered$position]
    attach $inst A $input
}
set net_set_n     [output_net $set_gate  Y eco_backpressure_set_n]
set net_hold_n    [output_net $hold_gate Y eco_backpressure_hold_n]
set net_next      [output_net $next_gate Y eco_backpressure_next]
set net_east      [output_net $east_buffer X eco_backpressure_east]
attach $set_gate  A $net_offered
attach $set_gate  B $skid_valid
attach $hold_gate A $bit5
attach $next_gate A $net_set_n
attach $next_gate B $net_hold_n
attach $east_buffer A $bit5
attach $flop D $net_next
attach $flop RESET_B $core_reset

# Clearing write, at the register group, driven west inverted
set net_select_n  [output_net $select_gate Y eco_backpressure_write_n]
set net_clear     [output_net $clear_gate  Y eco_backpressure_clear]
set net_clear_n   [output_net $clear_inv   Y eco_backpressure_clear_n]
set net_west      [output_net $west_buffer X eco_backpressure_west]
attach $select_gate A $status_sel
attach $select_gate B $write_bit5
attach $clear_gate  A $no_write
attach $clear_gate  B $net_select_n
attach $clear_inv   A $net_clear
attach $west_buffer A $net_clear_n
attach $hold_gate   B $net_west

# Read term, at the register group
set net_read_n    [output_net $read_gate  Y eco_backpressure_read_n]
set net_read      [output_net $read_inv   Y eco_backpressure_read]
set net_data_n    [output_net $merge_gate Y eco_read_data5_n]
set net_data      [output_net $data_inv   Y eco_read_data5]
attach $read_gate  A $status_sel
attach $read_gate  B $net_east
attach $read_inv   A $net_read_n
attach $merge_gate A1 $net_read
attach $merge_gate A2 $read_load
attach $merge_gate B1 $read_old
attach $data_inv   A $net_data_n

# The one input pin of an existing cell that changes net
$read_flop setDoNotTouch 0
set old [attach $read_flop D $net_data]
lappend moved [list [$read_flop getName] D $old [$net_data getName] [$data_inv getName]]

# Revision byte 0x01 to 0x02: bit 0 to its tie-low cell, bit 1 to its
# tie-high cell. The freed cell takes the open net of the other one, so
# that every pair keeps a net of its own on its free output.
proc move_revision_bit {bit to} {
    global moved
    set high [find_inst u_registers.u_revision.u_bit${bit}_high]
    set low  [find_inst u_registers.u_revision.u_bit${bit}_low]
    if {$to eq "high"} {
        set from_pin [$low findITerm L_LO]
        set to_pin   [$high findITerm L_HI]
    } else {
        set from_pin [$high findITerm L_HI]
        set to_pin   [$low findITerm L_LO]
    }
    set bit_net  [$from_pin getNet]
    set open_net [$to_pin getNet]
    if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
        error "eco: revision bit $bit is not on the cell it leaves"
    }
    if {$open_net eq "NULL" || [llength [$open_net getITerms]] != 1} {
        error "eco: revision bit $bit: the cell it moves to is not free"
    }
    $high setDoNotTouch 0
    $low  setDoNotTouch 0
    touch $bit_net
    touch $open_net
    $from_pin disconnect
    $to_pin disconnect
    $to_pin connect $bit_net
    $from_pin connect $open_net
    global pin_moves
    lappend pin_moves [list [[$to_pin getInst] getName] [[$to_pin getMTerm] getName] [$open_net getName] [$bit_net getName]]
    lappend pin_moves [list [[$from_pin getInst] getName] [[$from_pin getMTerm] getName] [$bit_net getName] [$open_net getName]]
    $high setDoNotTouch 1
    $low  setDoNotTouch 1
    lappend moved [list [[$to_pin getInst] getName] [[$to_pin getMTerm] getName] [$open_net getName] [$bit_net getName] "revision bit $bit"]
}
move_revision_bit 0 low
move_revision_bit 1 high

# ---------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------
# The old and the new next state of read data bit 5 run between the
# register unit and group 00, past the clock leaf of the read data
# registers, which are the band's latest. On Metal3 the old one added
# 2.8 fF of coupling to that leaf and sign-off's clk_core skew rose from
# 0.181 to 0.186 ns, so both keep to Metal4 and Metal5 away from the pins.
# The two long nets ran on Metal5 within 3 to 6 um of the band tree's
# western branch, which then ended 0.4 ps later, so they keep to Metal3
# and Metal4.
set_net_routing -layers Metal4-Metal5 [get_nets {_08921_ eco_read_data5}]
set_net_routing -layers Metal3-Metal4 [get_nets {eco_backpressure_east eco_backpressure_west}]
