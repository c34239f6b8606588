# =====================================================================
# clock_trim.tcl   clock buffer sizes trimmed on extracted wires
# =====================================================================

# Needs clock_report.tcl and clock_trunk.tcl.
#
# The tree builder balances the band's tree on placement estimates, and
# the routed wires leave its branches apart: the west half, which hangs
# on the longest wires from the tap, ends up to 0.1 ns after the east
# half, and gated groups stand off the ungated registers by less than one
# delay cell. On extracted wires the registers are grouped by the tree
# builder's cell one level above their leaf buffers. Each such cell is
# timed at every size, the narrowest window that holds one size of every
# group is found, and each cell takes its smallest size inside it. The
# leaf buffers are then trimmed the same way. A size is taken only where
# the slew at the cell's loads and at its registers stays inside the limit
# below or no worse than before.

# Sizes tried, and the slew allowed at the loads at the slow corner
set clock_trim_inner_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trim_leaf_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set clock_trim_leaf_slew  0.16

proc trim_register_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

proc trim_load_slew {inst} {
    set slew 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max])}]
        }
    }
    return $slew
}

# Registers grouped by the cell that many levels above their clock
# pins (1: the cell that drives the pins). A group behind the tree
# builder's buffer can be trimmed; one behind a gate, a delay cell or a
# hand-built cell keeps its time.
proc clock_driver {iterm} {
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
            return [$load getInst]
        }
    }
    return ""
}

proc trim_groups {block levels} {
    set groups [dict create]
    foreach pin [band_register_pins] {
        set inst [$block findInst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]
        set driver [clock_driver [$inst findITerm CLK]]
        if {$driver eq ""} {
            error "clock trim: no driver on the clock pin of [$inst getName]"
        }
        for {set level 1} {$level < $levels && [string match clkbuf_* [$driver getName]]} {incr level} {
            set above [clock_driver [$driver findITerm A]]
            if {$above eq "" || ![string match clkbuf_* [$above getName]]} {
                break
            }
            set driver $above
        }
        dict lappend groups $driver $pin
    }
    return $groups
}

# Each size that a driver may take, with its registers' mean arrival.
proc trim_options {driver pins cells} {
    global clock_trim_leaf_slew
    set original [[$driver getMaster] getName]
    set options [list [list [mean_of $pins func_slow] $original]]
    if {![string match clkbuf_* [$driver getName]] || [$driver isDoNotTouch]} {
        return $options
    }
    set cell [get_cells [$driver getName]]
    set start_slew [trim_load_slew $driver]
    set start_register_slew [trim_register_slew $pins]
    foreach master $cells {
        if {$master eq $original} {
            continue
        }
        replace_cell $cell $master
        if {[trim_load_slew $driver] <= max($clock_trim_leaf_slew, $start_slew) &&
            [trim_register_slew $pins] <= max($clock_trim_leaf_slew, $start_register_slew)} {
            lappend options [list [mean_of $pins func_slow] $master]
        }
    }
    replace_cell $cell $original
    return $options
}

# The narrowest window that holds one size of every driver, found by
# sliding over all sizes in order of arrival.
proc trim_window {all_options} {
    set points {}
    set index 0
    foreach options $all_options {
        foreach option $options {
            lappend points [list [lindex $option 0] $index]
        }
        incr index
    }
    set points [lsort -real -index 0 $points]
    set drivers [llength $all_options]
    array set count {}
    set covered 0
    set best {}
    set low 0
    for {set high 0} {$high < [llength $points]} {incr high} {
        set driver [lindex $points $high 1]
        if {[incr count($driver)] == 1} {
            incr covered
        }
        while {$covered == $drivers} {
            set width [expr {[lindex $points $high 0] - [lindex $points $low 0]}]
            if {$best eq "" || $width < [lindex $best 0]} {
                set best [list $width [lindex $points $low 0] [lindex $points $high 0]]
            }
            set driver [lindex $points $low 1]
            if {[incr count($driver) -1] == 0} {
                incr covered -1
            }
            incr low
        }
    }
    return $best
}

# Inside the window every driver takes its smallest size, which saves
# clock power, and of equal sizes the one nearest the window's middle.
proc trim_level {block label levels cells} {
    set groups [trim_groups $block $levels]
    set drivers [dict keys $groups]
    set arrivals [lmap pin [band_register_pins] {clock_arrival $pin clk_core func_slow}]
    set before_low  [tcl::mathfunc::min {*}$arrivals]
    set before_high [tcl::mathfunc::max {*}$arrivals]

    set all_options [lmap driver $drivers {trim_options $driver [dict get $groups $driver] $cells}]
    lassign [trim_window $all_options] width low high
    set middle [expr {($low + $high) / 2}]
    set db [ord::get_db]
    set changes 0
    foreach driver $drivers options $all_options {
        set original [lindex $options 0 1]
        set best ""
        foreach option $options {
            lassign $option arrival master
            if {$arrival < $low || $arrival > $high} {
                continue
            }
            set area [expr {[[$db findMaster $master] getWidth]}]
            if {$best eq "" || $area < [lindex $best 2] ||
                ($area == [lindex $best 2] && abs($arrival - $middle) < abs([lindex $best 0] - $middle))} {
                set best [list $arrival $master $area]
            }
        }
        if {[lindex $best 1] eq $original} {
            continue
        }
        replace_cell [get_cells [$driver getName]] [lindex $best 1]
        touch_net [[$driver findITerm A] getNet]
        touch_net [[$driver findITerm X] getNet]
        incr changes
    }

    set arrivals [lmap pin [band_register_pins] {clock_arrival $pin clk_core func_slow}]
    puts [format "%s: %d of %d clock drivers resized, band registers %.3f to %.3f ns (skew %.3f) before, window %.3f to %.3f ns, %.3f to %.3f ns (skew %.3f) after" \
        $label $changes [llength $drivers] $before_low $before_high [expr {$before_high - $before_low}] $low $high \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    return $changes
}

# The level above the leaves carries most of the trim. The leaves then
# take only the sizes that load the cell above them little.
proc trim_clock_cells {block label} {
    global clock_trim_inner_cells clock_trim_leaf_cells
    set changes [trim_level $block "$label, level above the leaves" 2 $clock_trim_inner_cells]
    incr changes [trim_level $block "$label, leaves" 1 $clock_trim_leaf_cells]
    return $changes
}
