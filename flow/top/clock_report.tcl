# =====================================================================
# clock_report.tcl   top tree balance, lane latency and port skew
# =====================================================================

source flow/bank_clock.tcl

# The timer's pin of a database terminal. The database escapes the
# brackets in names that the timer gives bare.
proc iterm_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# ---------------------------------------------------------------------
# Clock arrival of one clock
# ---------------------------------------------------------------------
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# ---------------------------------------------------------------------
# Lane insertion delay
# ---------------------------------------------------------------------
# The lane's view gives the latency of its registers behind its clock pin
# as a max_clock_tree_path table over the pin's slew.
proc lane_insertion {liberty slew} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "timing_type : max_clock_tree_path;" $text]
    if {$start < 0} {
        error "$liberty has no max_clock_tree_path"
    }
    regexp -start $start {cell_rise\((\w+)\)[^v]*values\("([^"]+)"} $text -> template values
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"} $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
# Port registers are the top flops that an input reaches or that reach an
# output, which the port budgets count from the mean arrival.
proc report_top_clock {file} {
    global block lane_master map_master view_dir corners
    set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $map_master ? $inst : [continue]}}]
    set bank_pins [lmap bank $banks {get_pins [$bank getName]/A_CLK}]
    set interface_pins [interface_clock_pins $banks]
    set port_registers {}
    foreach cell [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
        dict set port_registers [get_full_name $cell] 1
    }
    set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]}}]
    set report [open $file w]
    puts $report [format "%-10s %-9s %9s %9s %9s %9s %9s %9s %9s" \
        scene clock "tree min" "tree max" "tree mean" skew "ports dev" "lane pin" "lane regs"]
    foreach scene {func_slow func_fast} corner {slow fast} {
        set view_corner [lindex $corners [expr {[lsearch -exact $corners $corner] + 3}]]
        foreach clock {clk_core clk_reg} {
            set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"]
            set arrivals [lmap pin $pins {clock_arrival $pin $clock $scene}]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set deviation 0.0
            foreach pin $pins arrival $arrivals {
                if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
                    set deviation [expr {max($deviation, abs($arrival - $mean))}]
                }
            }
            set lane_pin  ""
            set lane_regs ""
            if {$clock eq "clk_core"} {
                set lane_arrivals {}
                set lane_totals {}
                foreach lane $lanes {
                    set pin [get_pins $lane/clk_core]
                    set arrival [clock_arrival $pin $clock $scene]
                    set slew [get_property $pin slew_max]
                    lappend lane_arrivals $arrival
                    lappend lane_totals [expr {$arrival + [lane_insertion $view_dir/${lane_master}_$view_corner.lib $slew]}]
                }
                set lane_pin  [format "%.3f" [expr {[tcl::mathop::+ {*}$lane_arrivals] / [llength $lanes]}]]
                set lane_regs [format "%.3f" [expr {[tcl::mathop::+ {*}$lane_totals] / [llength $lanes]}]]
                foreach lane $lanes total $lane_totals {
                    puts $report [format "%-10s %-9s lane %s registers at %.3f ns" $scene $clock $lane $total]
                }
            }
            puts $report [format "%-10s %-9s %9.3f %9.3f %9.3f %9.3f %9.3f %9s %9s" $scene $clock \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
                [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
                $deviation $lane_pin $lane_regs]
        }
    }
    puts $report ""
    puts $report "clk_core registers, earliest and latest five at func_slow"
    set pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"]
    set ranked [lsort -real -index 0 [lmap pin $pins {list [clock_arrival $pin clk_core func_slow] [get_full_name $pin]}]]
    foreach row [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        lassign $row arrival name
        set inst [[ord::get_db_block] findInst [string map {\\ {}} [file dirname $name]]]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [file dirname $name]]
        }
        lassign [$inst getLocation] x y
        puts $report [format "  %.3f  %-56s x %7.1f  y %6.1f" $arrival $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    puts $report ""
    puts $report [format "%-10s %9s %9s %9s" scene banks interface lead]
    foreach scene {func_slow func_fast} {
        set banks     [expr {[tcl::mathop::+ {*}[lmap pin $bank_pins {clock_arrival $pin clk_core $scene}]] / [llength $bank_pins]}]
        set interface [expr {[tcl::mathop::+ {*}[lmap pin $interface_pins {clock_arrival $pin clk_core $scene}]] / [llength $interface_pins]}]
        puts $report [format "%-10s %9.3f %9.3f %9.3f" $scene $banks $interface [expr {$interface - $banks}]]
    }
    puts $report "[llength $interface_pins] bank interface flops"
    close $report
    puts [exec cat $file]
}

# ---------------------------------------------------------------------
# Monitor gate edges
# ---------------------------------------------------------------------
# Both edges of the gate pulse leave one flop on a rising clock edge, so
# the pulse is longer than its window by the fall arrival less the rise.
proc report_monitor_gate {file} {
    set report [open $file w]
    puts $report [format "%-10s %9s %9s %9s %9s %9s %9s" scene "rise min" "rise max" "fall min" "fall max" "error ps" "slew ps"]
    foreach scene {func_slow func_fast} {
        with_output_to_variable text {
            report_arrival -scene $scene -digits 4 u_monitor/gate
        }
        if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
            error "no clk_core arrival at u_monitor/gate"
        }
        set late  [expr {1000.0 * ($fall_max - $rise_max)}]
        set early [expr {1000.0 * ($fall_min - $rise_min)}]
        set error [expr {abs($late) > abs($early) ? $late : $early}]
        puts $report [format "%-10s %9.4f %9.4f %9.4f %9.4f %9.1f %9.0f" $scene $rise_min $rise_max $fall_min $fall_max \
            $error [expr {1000.0 * [get_property [get_pins u_monitor/gate] slew_max]}]]
    }
    close $report
    puts [exec cat $file]
}

# ---------------------------------------------------------------------
# Lane alignment
# ---------------------------------------------------------------------
# The top registers that exchange data with the lanes (the dispatcher's
# outputs, the credit and stall captures) are held within a tolerance of
# the lanes' register mean arrival, which the lane budgets of specification
# section 12.3 count from, and the four lane clock pins within the lane
# branch's tolerance of each other. Returns the number of misses.
proc lane_exchange_clock_pins {} {
    global lane_master
    set lanes [get_cells -filter "ref_name == $lane_master"]
    set outputs [get_pins -of_objects $lanes -filter "direction == output"]
    set inputs  [lmap pin [get_pins -of_objects $lanes -filter "direction == input"] \
        {expr {[get_name $pin] in {clk_core} ? [continue] : $pin}}]
    set cells [dict create]
    foreach cell [concat \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat] \
        [get_fanin -to $inputs -startpoints_only -only_cells -flat]] {
        if {[get_property $cell ref_name] ne $lane_master && [get_property $cell is_sequential]} {
            dict set cells [get_full_name $cell] 1
        }
    }
    set pins {}
    foreach name [dict keys $cells] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc report_lane_alignment {file tolerance pin_tolerance} {
    global block
    set pins [lane_exchange_clock_pins]
    set misses 0
    set report [open $file w]
    puts $report [format "%-10s %9s %9s %9s %9s %9s %9s %9s" \
        scene "lane regs" "band mean" offset "io min" "io max" "io dev" "pin sprd"]
    foreach scene {func_slow func_fast} {
        set lanes [lane_register_arrivals $block $scene]
        set lane_mean [expr {[tcl::mathop::+ {*}[lmap row $lanes {lindex $row 2}]] / [llength $lanes]}]
        set lane_pins [lmap row $lanes {lindex $row 1}]
        set spread [expr {[tcl::mathfunc::max {*}$lane_pins] - [tcl::mathfunc::min {*}$lane_pins]}]
        set arrivals [lmap pin $pins {expr {[clock_arrival $pin clk_core $scene] - $lane_mean}}]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set deviation [expr {max(abs($low), abs($high))}]
        puts $report [format "%-10s %9.3f %9.3f %+9.3f %+9.3f %+9.3f %9.3f %9.3f" $scene $lane_mean \
            [band_register_mean $scene] [expr {[band_register_mean $scene] - $lane_mean}] $low $high $deviation $spread]
        if {$deviation > $tolerance} {
            puts $report [format "MISS %s: a lane exchange register lies %.3f ns from the lanes' register mean, %.3f allowed" $scene $deviation $tolerance]
            incr misses
        }
        if {$spread > $pin_tolerance} {
            puts $report [format "FAIL %s: the lane clock pins spread over %.3f ns, %.3f allowed" $scene $spread $pin_tolerance]
            incr misses
        }
    }
    puts $report "[llength $pins] lane exchange registers"
    close $report
    puts [exec cat $file]
    return $misses
}
