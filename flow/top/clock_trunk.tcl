# =====================================================================
# clock_trunk.tcl   hand-built upper levels of the top's clk_core tree
# =====================================================================

# Needs clock_report.tcl (clock_arrival, lane_insertion, iterm_pin).
#
# The clk_core port feeds three branches (specification 13.2):
#   - the lane branch, a balanced set of buffers to the four lane clock
#     pins, whose registers lie behind the lane's own tree;
#   - the map bank taps with their lead (bank_clock.tcl, as in 2.0);
#   - the band trunk, a chain of clock buffers whose delay puts the mean
#     arrival of the top's registers at the lanes' register mean arrival;
#     the tree builder builds the band's leaf tree below its tap.
# Launch and capture of a path between two band registers then share the
# port, the trunk and the upper leaf tree, and the derates act only on the
# leaf tree below the point where they part.

# Nets whose pins an edit changes, by name, for an edit of a routed layout.
set ::touched_nets [dict create]
proc touch_net {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc cell_input_pin {cell} {
    get_pins -of_objects $cell -filter "direction == input"
}

proc cell_output_net {cell} {
    get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]
}

proc dbu_point {x y} {
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc clock_root_net {block} {
    [$block findBTerm clk_core] getNet
}

# Lane clock pins, west to east, as database terminals.
proc lane_clock_iterms {block} {
    global lane_master
    set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_master ? $inst : [continue]}}]
    set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    lmap lane $lanes {$lane findITerm clk_core}
}

# The lower edge of the band's top row.
proc band_top_row_y {block} {
    global lane_master
    set lane_floor ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} {
            set y [[$inst getBBox] yMin]
            set lane_floor [expr {$lane_floor eq "" ? $y : min($lane_floor, $y)}]
        }
    }
    set top ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $lane_floor} {
            set top [expr {$top eq "" ? [$box yMin] : max($top, [$box yMin])}]
        }
    }
    return $top
}

# ---------------------------------------------------------------------
# Lane branch
# ---------------------------------------------------------------------
# The lanes are alike and stand at one pitch, so the branch is mirrored
# about the middle of the four clock pins: a buffer midway between lanes 0
# and 1 drives their pins, one midway between lanes 2 and 3 drives theirs,
# and one in the middle drives those two. All three stand in the band's top
# row, and a root buffer beside the port drives the middle one. Each stage
# is a cell of the largest drive, and no repeaters stand on the wires, so
# that the lanes' registers come as early as the branch allows.
proc place_buffer {loads x y name} {
    global lane_clock_buffer
    insert_buffer -buffer_cell $lane_clock_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name $name
}

proc build_lane_branch {block} {
    set iterms [lane_clock_iterms $block]
    if {[llength $iterms] != 4} {
        error "lane branch: [llength $iterms] lane clock pins, four expected"
    }
    set row_y [ord::dbu_to_microns [band_top_row_y $block]]
    set xs [lmap iterm $iterms {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/clk_core}]
    set west_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set east_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
    set middle_x [expr {($west_x + $east_x) / 2}]
    set west [place_buffer [lrange $pins 0 1] $west_x $row_y lane_clock_west]
    set east [place_buffer [lrange $pins 2 3] $east_x $row_y lane_clock_east]
    set middle [place_buffer [list [cell_input_pin $west] [cell_input_pin $east]] $middle_x $row_y lane_clock_middle]
    lassign [dbu_point {*}[lrange [[lindex [[clock_root_net $block] getBTerms] 0] getFirstPinLocation] 1 2]] port_x port_y
    set root [place_buffer [list [cell_input_pin $middle]] $port_x [expr {$port_y + 12.0}] lane_clock_root]
    puts [format "lane branch: pins at x %s, middle at x %.2f um, row at y %.2f um" \
        [join [lmap x $xs {format %.2f $x}] ", "] $middle_x $row_y]
    return [list $west $east $middle $root]
}

# On the routed layout the branch's root, which drives the one wire to the
# middle, is sized down to save power: the others drive a long wire and a
# lane pair each. Returns the cells changed.
proc size_lane_root {block cell} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match lane_clock_root* [$inst getName]] || [[$inst getMaster] getName] eq $cell} {
            continue
        }
        touch_net [[$inst findITerm A] getNet]
        touch_net [[$inst findITerm X] getNet]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] $cell
        $inst setDoNotTouch 1
        incr changed
    }
    return $changed
}

# ---------------------------------------------------------------------
# Band trunk
# ---------------------------------------------------------------------
# The tap stands at the centre of the band's clock sinks, moved out of the
# column that global routing finds crowded; the trunk's stages run from it
# towards the port at one pitch, the first stage (the head) nearest the
# port.
proc trunk_tap_location {sink_iterms} {
    global trunk_column trunk_column_clearance
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sink_iterms {
        lassign [dbu_point {*}[lrange [$iterm getAvgXY] 1 2]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $sink_iterms]}]
    set y [expr {$sum_y / [llength $sink_iterms]}]
    lassign $trunk_column west east
    if {$x > $west - $trunk_column_clearance && $x < $east + $trunk_column_clearance} {
        set x [expr {$x - $west < $east - $x ? $west - $trunk_column_clearance : $east + $trunk_column_clearance}]
    }
    list $x $y
}

proc build_band_trunk {block stages} {
    global trunk_buffer trunk_pitch gate_tap_stages
    set root_net [clock_root_net $block]
    set sink_iterms {}
    set gate_iterms {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(lane|bank)_clock} [$inst getName]]} {
            continue
        }
        if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
            lappend gate_iterms $iterm
        } else {
            lappend sink_iterms $iterm
        }
    }
    if {[llength $sink_iterms] == 0} {
        error "band trunk: no band clock sinks on [$root_net getName]"
    }
    set sinks [lmap iterm $sink_iterms {iterm_pin $iterm}]
    lassign [trunk_tap_location $sink_iterms] tap_x tap_y
    set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $sinks -location [list $tap_x $tap_y] \
        -buffer_name band_clock_tap -net_name band_clock]
    [$block findInst [get_full_name $tap]] setDoNotTouch 1
    for {set stage 1} {$stage < $stages} {incr stage} {
        add_trunk_stage $block
    }
    # The clock gates hang on a tap of their own, which the trunk feeds
    # ahead of the band's tap, since a gated register trails its gate by
    # the gate and its own tree.
    set gate_pins [lmap iterm $gate_iterms {iterm_pin $iterm}]
    set gate_tap ""
    if {[llength $gate_pins]} {
        lassign [trunk_tap_location $gate_iterms] gate_x gate_y
        set gate_tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $gate_pins -location [list $gate_x $gate_y] \
            -buffer_name gate_clock_tap -net_name gate_clock]
        [$block findInst [get_full_name $gate_tap]] setDoNotTouch 1
        move_gate_tap $block $gate_tap_stages
    }
    puts [format "band trunk: tap at %.2f, %.2f um over %d sinks, %d stages; gate tap over %d clock gates" \
        $tap_x $tap_y [llength $sinks] $stages [llength $gate_pins]]
    return [list [cell_output_net $tap] [expr {$gate_tap eq "" ? "" : [cell_output_net $gate_tap]}]]
}

# The gate tap's input moves to the output of the trunk stage that lies
# the given number of stages ahead of the band's tap (0: the tap's input).
proc move_gate_tap {block stages_ahead} {
    set chain [trunk_cells $block]
    set gate_tap ""
    foreach inst [$block getInsts] {
        if {[string match gate_clock_tap* [$inst getName]]} {
            set gate_tap $inst
        }
    }
    if {$gate_tap eq ""} {
        error "band trunk: no gate tap"
    }
    set index [expr {[llength $chain] - 1 - $stages_ahead}]
    if {$index < 0} {
        error "band trunk: the gate tap cannot lie $stages_ahead stages ahead of a tap with [llength $chain] stages"
    }
    set feed [[[lindex $chain $index] findITerm A] getNet]
    touch_net [[$gate_tap findITerm A] getNet]
    touch_net $feed
    $gate_tap setDoNotTouch 0
    [$gate_tap findITerm A] disconnect
    [$gate_tap findITerm A] connect $feed
    $gate_tap setDoNotTouch 1
}

proc gate_tap_stages_ahead {block} {
    set chain [trunk_cells $block]
    foreach inst [$block getInsts] {
        if {[string match gate_clock_tap* [$inst getName]]} {
            set feed [[$inst findITerm A] getNet]
            for {set index 0} {$index < [llength $chain]} {incr index} {
                if {[[[lindex $chain $index] findITerm A] getNet] eq $feed} {
                    return [expr {[llength $chain] - 1 - $index}]
                }
            }
        }
    }
    error "band trunk: the gate tap is not fed by the trunk"
}

# Trunk cells from the head (on the port net) to the tap.
proc trunk_cells {block} {
    set net [clock_root_net $block]
    set head ""
    foreach iterm [$net getITerms] {
        if {[string match band_clock_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            set head [$iterm getInst]
        }
    }
    if {$head eq ""} {
        error "band trunk: no trunk cell on the port net"
    }
    set chain [list $head]
    while {![string match band_clock_tap* [[lindex $chain end] getName]]} {
        set next ""
        foreach iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match band_clock_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            error "band trunk: chain ends at [[lindex $chain end] getName] before the tap"
        }
        lappend chain $next
    }
    return $chain
}

proc has_gate_tap {block} {
    foreach inst [$block getInsts] {
        if {[string match gate_clock_tap* [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc add_trunk_stage {block} {
    global trunk_buffer trunk_pitch
    set ahead [expr {[has_gate_tap $block] ? [gate_tap_stages_ahead $block] : ""}]
    set head [lindex [trunk_cells $block] 0]
    lassign [dbu_point {*}[$head getLocation]] x y
    touch_net [[$head findITerm A] getNet]
    $head setDoNotTouch 0
    set cell [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [get_pins [$head getName]/A]] \
        -location [list $x [expr {max(5.0, $y - $trunk_pitch)}]] -buffer_name band_clock_trunk -net_name band_clock_trunk]
    $head setDoNotTouch 1
    [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 1
    if {$ahead ne ""} {
        move_gate_tap $block $ahead
    }
}

proc remove_trunk_stage {block} {
    set chain [trunk_cells $block]
    if {[llength $chain] < 2} {
        error "band trunk: the tap is the last stage and stays"
    }
    set ahead [expr {[has_gate_tap $block] ? [gate_tap_stages_ahead $block] : ""}]
    if {$ahead ne "" && $ahead >= [llength $chain] - 1} {
        error "band trunk: the gate tap needs the head stage"
    }
    set head [lindex $chain 0]
    set next [lindex $chain 1]
    set root_net [clock_root_net $block]
    set head_net [[$head findITerm X] getNet]
    touch_net $root_net
    $head setDoNotTouch 0
    $next setDoNotTouch 0
    [$next findITerm A] disconnect
    [$next findITerm A] connect $root_net
    odb::dbInst_destroy $head
    odb::dbNet_destroy $head_net
    $next setDoNotTouch 1
    if {$ahead ne ""} {
        move_gate_tap $block $ahead
    }
}

# ---------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------
proc band_register_pins {} {
    get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"
}

proc band_register_mean {scene} {
    set pins [band_register_pins]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin clk_core $scene]}]
    }
    expr {$total / [llength $pins]}
}

# The lanes' registers: each lane's clock pin arrival and its view's
# longest clock path at the pin's slew.
proc lane_register_arrivals {block scene} {
    global view_dir lane_master corners
    set corner [dict get {func_slow slow func_fast fast shift_slow slow shift_fast fast} $scene]
    set view_corner [lindex $corners [expr {[lsearch -exact $corners $corner] + 3}]]
    set arrivals {}
    foreach iterm [lane_clock_iterms $block] {
        set pin [get_pins [[$iterm getInst] getName]/clk_core]
        set arrival [clock_arrival $pin clk_core $scene]
        set slew [get_property $pin slew_max]
        lappend arrivals [list [[$iterm getInst] getName] $arrival \
            [expr {$arrival + [lane_insertion $view_dir/${lane_master}_$view_corner.lib $slew]}]]
    }
    return $arrivals
}

proc lane_register_mean {block scene} {
    set totals [lmap row [lane_register_arrivals $block $scene] {lindex $row 2}]
    expr {[tcl::mathop::+ {*}$totals] / [llength $totals]}
}

# ---------------------------------------------------------------------
# Trunk length
# ---------------------------------------------------------------------
# Stages are added or removed at the head while the band's register mean
# comes nearer the lanes', at the slow and the fast corner: a change is
# kept while the larger of the two offsets falls, and undone otherwise.
proc trunk_offsets {block} {
    list [expr {[band_register_mean func_slow] - [lane_register_mean $block func_slow]}] \
         [expr {[band_register_mean func_fast] - [lane_register_mean $block func_fast]}]
}

proc align_trunk {block label update} {
    lassign [trunk_offsets $block] slow fast
    for {set round 0} {$round < 16} {incr round} {
        set stages [llength [trunk_cells $block]]
        set lead [expr {abs($slow) > abs($fast) ? $slow : $fast}]
        if {$lead < 0} {
            add_trunk_stage $block
            set undo remove_trunk_stage
        } elseif {$stages > 1 && ![catch {remove_trunk_stage $block}]} {
            set undo add_trunk_stage
        } else {
            break
        }
        eval $update
        lassign [trunk_offsets $block] next_slow next_fast
        if {max(abs($next_slow), abs($next_fast)) >= max(abs($slow), abs($fast))} {
            $undo $block
            eval $update
            break
        }
        set slow $next_slow
        set fast $next_fast
    }
    puts [format "%s: band trunk of %d stages, band register mean less the lanes' %+.3f ns slow, %+.3f ns fast" \
        $label [llength [trunk_cells $block]] $slow $fast]
    list $slow $fast
}

# ---------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------
# Register clock pins behind a clock net, through the tree's buffers.
proc gated_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
            lappend pins [iterm_pin $iterm]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[gated_register_pins [$output getNet]]
            }
        }
    }
    return $pins
}

proc clock_gates {block} {
    lmap inst [$block getInsts] {expr {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] ? $inst : [continue]}}
}

proc mean_of {pins scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin clk_core $scene]}]
    }
    expr {$total / [llength $pins]}
}

# Each gate's registers' mean arrival less the mean of the band's ungated
# registers.
proc gate_offsets {block scene} {
    set gated [dict create]
    set groups {}
    foreach gate [clock_gates $block] {
        set pins [gated_register_pins [[$gate findITerm GCLK] getNet]]
        foreach pin $pins {
            dict set gated [get_full_name $pin] 1
        }
        lappend groups $gate $pins
    }
    set ungated [lmap pin [band_register_pins] {expr {[dict exists $gated [get_full_name $pin]] ? [continue] : $pin}}]
    set base [mean_of $ungated $scene]
    set offsets {}
    foreach {gate pins} $groups {
        lappend offsets $gate [expr {[mean_of $pins $scene] - $base}] $pins $base
    }
    return $offsets
}

# At the clock tree, the gate tap moves ahead along the trunk until no
# gated group trails the ungated registers by more than the tolerance, or
# until it stands gate_tap_stages_limit stages ahead.
# Then each group that leads by more gets delay cells after its gate,
# and each that trails by more loses one, one cell at a time, while that
# brings it nearer.
proc balance_gates {block label update move_tap} {
    global clock_gate_tolerance gate_delay_cell gate_tap_stages_limit
    if {![has_gate_tap $block]} {
        return
    }
    for {set round 0} {$move_tap && $round < 12} {incr round} {
        set latest [tcl::mathfunc::max {*}[lmap {gate offset pins base} [gate_offsets $block func_slow] {set offset}]]
        set ahead [gate_tap_stages_ahead $block]
        if {$latest <= $clock_gate_tolerance || $ahead + 1 >= [llength [trunk_cells $block]] || $ahead + 1 > $gate_tap_stages_limit} {
            break
        }
        move_gate_tap $block [expr {$ahead + 1}]
        eval $update
    }
    set added 0
    set removed 0
    foreach {gate offset pins base} [gate_offsets $block func_slow] {
        for {set step 0} {$step < 12} {incr step} {
            if {$offset < -$clock_gate_tolerance} {
                add_gate_delay $block $gate
                set undo {remove_gate_delay $block $gate}
                set count added
            } elseif {$offset > $clock_gate_tolerance && [gate_delay_count $block $gate] > 0} {
                remove_gate_delay $block $gate
                set undo {add_gate_delay $block $gate}
                set count removed
            } else {
                break
            }
            eval $update
            set next [expr {[mean_of $pins func_slow] - $base}]
            # The first cell after a gate takes the tree's load off the gate,
            # which then switches faster, so that cell alone gains little; it
            # is judged together with the next one.
            if {abs($next) >= abs($offset) && !($count eq "added" && [gate_delay_count $block $gate] == 1)} {
                eval $undo
                eval $update
                break
            }
            set offset $next
            incr $count
        }
    }
    set offsets [gate_offsets $block func_slow]
    set values [lmap {gate offset pins base} $offsets {set offset}]
    puts [format "%s: clock gates fed %d trunk stages ahead of the band's tap, delay cells %d added and %d removed, gated groups %+.3f to %+.3f ns from the ungated registers" \
        $label [gate_tap_stages_ahead $block] $added $removed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay cells stand right after a gate's clock output, ahead of its tree,
# where they switch only while the gate is open.
proc gate_output_net {gate} {
    [$gate findITerm GCLK] getNet
}

proc add_gate_delay {block gate} {
    global gate_delay_cell
    set net [gate_output_net $gate]
    touch_net $net
    set loads {}
    set held {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [iterm_pin $iterm]
            if {[[$iterm getInst] isDoNotTouch]} {
                lappend held [$iterm getInst]
                [$iterm getInst] setDoNotTouch 0
            }
        }
    }
    lassign [dbu_point {*}[$gate getLocation]] x y
    set cell [insert_buffer -buffer_cell $gate_delay_cell -load_pins $loads \
        -location [list $x $y] -buffer_name gate_clock_delay -net_name gate_clock_delay]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Delay cells in a row right after a gate's clock output.
proc gate_delay_next {net} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match gate_clock_delay* [[[lindex $loads 0] getInst] getName]]} {
        return [[lindex $loads 0] getInst]
    }
    return ""
}

proc gate_delay_count {block gate} {
    set count 0
    set net [gate_output_net $gate]
    while {[set delay [gate_delay_next $net]] ne ""} {
        incr count
        set net [[$delay findITerm X] getNet]
    }
    return $count
}

# Removes the delay cell right after a gate's clock output.
proc remove_gate_delay {block gate} {
    set net [gate_output_net $gate]
    set delay [gate_delay_next $net]
    if {$delay eq ""} {
        error "clock gate [$gate getName] has no delay cell after it"
    }
    set output [[$delay findITerm X] getNet]
    touch_net $net
    $delay setDoNotTouch 0
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set held {}
    foreach iterm $loads {
        if {[[$iterm getInst] isDoNotTouch]} {
            lappend held [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    foreach iterm $loads {
        $iterm connect $net
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------
# On the extracted layout each edit is counted ahead from the delay of one
# stage of its kind, and made all at once: delay cells after the gates
# whose groups lie off the ungated registers by more than the tolerance,
# then the trunk stages that bring the band's mean nearest the lanes' at
# the slow and the fast corner. Returns the number of cells changed.
proc stage_delay {cell scene} {
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    expr {[clock_arrival $output clk_core $scene] - [clock_arrival $input clk_core $scene]}
}

# Earliest and latest lane exchange register, less the lanes' mean, at the
# slow and the fast corner.
proc lane_exchange_window {block} {
    set pins [lane_exchange_clock_pins]
    set window {}
    foreach scene {func_slow func_fast} {
        set lane_mean [lane_register_mean $block $scene]
        set arrivals [lmap pin $pins {expr {[clock_arrival $pin clk_core $scene] - $lane_mean}}]
        lappend window [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    return $window
}

proc retune_routed_clock {block label} {
    global clock_gate_tolerance
    set changes 0
    set delays [get_cells -quiet gate_clock_delay*]
    if {[llength $delays]} {
        set cell_delay [stage_delay [lindex $delays 0] func_slow]
        foreach {gate offset pins base} [gate_offsets $block func_slow] {
            if {abs($offset) <= $clock_gate_tolerance} {
                continue
            }
            set count [expr {-round($offset / $cell_delay)}]
            if {$count > 0 && [gate_delay_count $block $gate] == 0} {
                incr count
            }
            if {$count < 0} {
                set count [expr {max($count, -[gate_delay_count $block $gate])}]
            }
            for {set i 0} {$i < $count} {incr i} {
                add_gate_delay $block $gate
                incr changes
            }
            for {set i 0} {$i < -$count} {incr i} {
                remove_gate_delay $block $gate
                incr changes
            }
            puts [format "%s: gate %s %+.3f ns, %+d delay cells of %.3f ns" $label [$gate getName] $offset $count $cell_delay]
        }
    }
    # The trunk: the stage count that puts the registers that exchange data
    # with the lanes nearest the lanes' register mean at both corners, a
    # stage counted at the median delay of the trunk's inner stages (the one
    # that also feeds the gate tap is slower).
    set inner [lrange [trunk_cells $block] 1 end-1]
    if {[llength $inner] == 0} {
        error "band trunk: no inner stage to time"
    }
    set slow_steps [lsort -real [lmap inst $inner {stage_delay [get_cells [$inst getName]] func_slow}]]
    set fast_steps [lsort -real [lmap inst $inner {stage_delay [get_cells [$inst getName]] func_fast}]]
    set step_slow [lindex $slow_steps [expr {[llength $slow_steps] / 2}]]
    set step_fast [lindex $fast_steps [expr {[llength $fast_steps] / 2}]]
    lassign [lane_exchange_window $block] slow_low slow_high fast_low fast_high
    set best 0
    set best_cost [expr {max(abs($slow_low), abs($slow_high), abs($fast_low), abs($fast_high))}]
    for {set count -3} {$count <= 3} {incr count} {
        set cost [expr {max(abs($slow_low + $count * $step_slow), abs($slow_high + $count * $step_slow), \
                            abs($fast_low + $count * $step_fast), abs($fast_high + $count * $step_fast))}]
        if {$cost < $best_cost - 0.005} {
            set best $count
            set best_cost $cost
        }
    }
    for {set i 0} {$i < $best} {incr i} {
        add_trunk_stage $block
        incr changes
    }
    for {set i 0} {$i < -$best} {incr i} {
        remove_trunk_stage $block
        incr changes
    }
    puts [format "%s: lane exchange registers %+.3f to %+.3f ns slow, %+.3f to %+.3f ns fast from the lanes' mean; %+d trunk stages of %.3f / %.3f ns, %.3f ns expected" \
        $label $slow_low $slow_high $fast_low $fast_high $best $step_slow $step_fast $best_cost]
    return $changes
}

# ---------------------------------------------------------------------
# Lane budgets on the routed layout
# ---------------------------------------------------------------------
# The lane budgets of specification section 12.3 split each path across a
# lane's pins into the top's share and the lane's. The top's flow times the
# lanes by their views and does not see the budgets, so the routed stage
# holds the two shares that the trunk moves, on extracted wires:
#   - the lane bus inputs' hold at the fast corner: the earliest arrival at
#     each pin less the lane's register mean (budget 0.00 ns) is kept at
#     lane_hold_share or more by a delay cell at the pin, where the pin's
#     setup share at the slow corner has room for it;
#   - the core reset's shift-mode path to the lanes: buffers on it whose
#     output slew passes reset_slew_limit are sized up.
proc data_window {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    set early {}
    set late {}
    foreach {match rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
        lappend early $rise_early $fall_early
        lappend late $rise_late $fall_late
    }
    if {[llength $early] == 0} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

proc hold_lane_inputs {block label} {
    global lane_hold_share lane_input_budget lane_hold_cell
    set changes 0
    set fast_means [dict create]
    set slow_means [dict create]
    foreach row [lane_register_arrivals $block func_fast] {
        dict set fast_means [lindex $row 0] [lindex $row 2]
    }
    foreach row [lane_register_arrivals $block func_slow] {
        dict set slow_means [lindex $row 0] [lindex $row 2]
    }
    set worst 1e9
    foreach iterm [lane_clock_iterms $block] {
        set lane [$iterm getInst]
        set name [$lane getName]
        foreach input [$lane getITerms] {
            set port [[$input getMTerm] getName]
            if {![regexp {^in_(valid|first|last|data|desc|scale)} $port] || [$input getNet] eq "NULL"} {
                continue
            }
            set pin [iterm_pin $input]
            set fast [data_window $pin func_fast]
            set slow [data_window $pin func_slow]
            if {$fast eq "" || $slow eq ""} {
                continue
            }
            set share [expr {[lindex $fast 0] - [dict get $fast_means $name]}]
            set setup_share [expr {[dict get $slow_means $name] + $lane_input_budget - [lindex $slow 1]}]
            set worst [expr {min($worst, $share)}]
            if {$share >= $lane_hold_share || $setup_share < 1.0} {
                continue
            }
            touch_net [$input getNet]
            lassign [dbu_point {*}[lrange [$input getAvgXY] 1 2]] x y
            set cell [insert_buffer -buffer_cell $lane_hold_cell -load_pins [list $pin] \
                -location [list $x [expr {$y - 10.0}]] -buffer_name lane_hold -net_name lane_hold]
            [$block findInst [get_full_name $cell]] setDoNotTouch 1
            incr changes
        }
    }
    puts [format "%s: lane bus inputs' hold share at the fast corner %+.3f ns at worst, %d delay cells added" $label $worst $changes]
    return $changes
}

proc size_reset_path {block label} {
    global reset_slew_limit reset_buffer_sizes
    set changes 0
    set seen [dict create]
    foreach iterm [lane_clock_iterms $block] {
        set input [[$iterm getInst] findITerm rst_core_n]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set net [$input getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName]]} {
                break
            }
            set name [$driver getName]
            if {![dict exists $seen $name] && ![$driver isDoNotTouch]} {
                dict set seen $name 1
                set slew [get_property [get_pins $name/X] slew_max]
                set master [[$driver getMaster] getName]
                if {$slew > $reset_slew_limit && [dict exists $reset_buffer_sizes $master]} {
                    touch_net [[$driver findITerm A] getNet]
                    touch_net [[$driver findITerm X] getNet]
                    replace_cell [get_cells $name] [dict get $reset_buffer_sizes $master]
                    incr changes
                }
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "$label: $changes buffers on the core reset's path to the lanes sized up"
    return $changes
}
