# =====================================================================
# counter_clock.tcl   stall counters' clock arrival against the tree
# =====================================================================

# clock arrival of every clk_core register at one scene
proc core_arrivals {scene} {
    set arrivals [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
        dict set arrivals [get_full_name $pin] [clock_arrival $pin clk_core $scene]
    }
    return $arrivals
}

# The release's arrivals, when given, show how far the ECO moved the clock
# of the release's own flops.
proc report_counter_clock {file {release ""}} {
    global block
    set report [open $file w]
    set gates [lmap inst [$block getInsts] {
        expr {[string match "*g_stall_counter*u_gate_counter*" [$inst getName]] && [$inst findITerm GCLK] ne "NULL" ? $inst : [continue]}}]
    set block_pins {}
    foreach inst [$block getInsts] {
        if {[string match "u_registers.*" [$inst getName]] && ![string match "*stall_*" [$inst getName]]
            && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            lappend block_pins [get_pins [list [$inst getName]/CLK]]
        }
    }
    set core_pins [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"]
    puts $report [format "%-10s %-44s %-28s %8s %8s %8s %8s %8s" scene gate tap "tap" "gate" "min" "mean" "max"]
    foreach scene {func_slow func_fast} {
        set block_arrivals [lmap pin $block_pins {clock_arrival $pin clk_core $scene}]
        set block_mean [expr {[tcl::mathop::+ {*}$block_arrivals] / double([llength $block_arrivals])}]
        foreach gate $gates {
            set tap [[$gate findITerm CLK] getNet]
            set tap_driver ""
            foreach iterm [$tap getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tap_driver [$iterm getInst]
                }
            }
            set tap_arrival [clock_arrival [get_pins [list [$tap_driver getName]/X]] clk_core $scene]
            set gate_arrival [clock_arrival [get_pins [list [$gate getName]/CLK]] clk_core $scene]
            set flops {}
            foreach buffer [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[$buffer isInputSignal]} {
                    foreach iterm [[[[$buffer getInst] findITerm X] getNet] getITerms] {
                        if {[$iterm isInputSignal]} {
                            lappend flops [get_pins [list [[$iterm getInst] getName]/CLK]]
                        }
                    }
                }
            }
            set arrivals [lmap pin $flops {expr {[clock_arrival $pin clk_core $scene] - $block_mean}}]
            regexp {g_stall_counter\\?\[(\d)} [$gate getName] -> index
            puts $report [format "%-10s %-44s %-28s %8.3f %8.3f %+8.3f %+8.3f %+8.3f" $scene "counter $index" [$tap getName] \
                $tap_arrival $gate_arrival [tcl::mathfunc::min {*}$arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
        }
        set all [lmap pin $core_pins {list [get_full_name $pin] [clock_arrival $pin clk_core $scene]}]
        set all [lsort -real -index 1 $all]
        puts $report [format "%-10s register block mean %.3f ns over %d flops; clk_core flops %.3f to %.3f ns" \
            $scene $block_mean [llength $block_pins] [lindex $all 0 1] [lindex $all end 1]]
        foreach entry [concat [lrange $all 0 2] [lrange $all end-2 end]] {
            puts $report [format "%-10s   %-70s %.3f" $scene {*}$entry]
        }
        if {$release ne ""} {
            set after [dict create {*}[concat {*}$all]]
            set moves {}
            dict for {pin before} [dict get $release $scene] {
                if {[dict exists $after $pin]} {
                    lappend moves [list $pin [expr {[dict get $after $pin] - $before}]]
                }
            }
            set moves [lsort -real -index 1 $moves]
            set values [lmap entry $moves {lindex $entry 1}]
            set before_values [dict values [dict get $release $scene]]
            set after_values [lmap entry $moves {dict get $after [lindex $entry 0]}]
            puts $report [format "%-10s release flops %d: before %.3f to %.3f ns, after %.3f to %.3f ns, moved %+.3f to %+.3f ns, %s most" \
                $scene [llength $moves] [tcl::mathfunc::min {*}$before_values] [tcl::mathfunc::max {*}$before_values] \
                [tcl::mathfunc::min {*}$after_values] [tcl::mathfunc::max {*}$after_values] \
                [lindex $values 0] [lindex $values end] [lindex $moves end 0]]
        }
    }
    close $report
}
