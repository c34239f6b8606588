# =====================================================================
# bank_clock.tcl   bank clock lead and register tree arrivals
# =====================================================================

proc codeword_banks {block} {
    global bank_master
    lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}
}

# ---------------------------------------------------------------------
# Bank interface flops
# ---------------------------------------------------------------------
# Flops that drive a bank input or capture a bank output, traced through
# the buffers and inverters that repair may have put between them. The database escapes
# the brackets in names that the timer gives bare.
proc interface_clock_pins {banks} {
    set interface {}
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set frontier [list $net]
            while {[llength $frontier]} {
                set net [lindex $frontier 0]
                set frontier [lrange $frontier 1 end]
                foreach other [$net getITerms] {
                    set inst [$other getInst]
                    if {$inst eq $bank || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                        continue
                    }
                    if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
                        foreach pin [$inst getITerms] {
                            if {[$pin isOutputSignal] == [$iterm isOutputSignal] && [$pin getNet] ne "NULL"} {
                                lappend frontier [$pin getNet]
                            }
                        }
                    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
                        dict set interface [string map {\\ {}} [$inst getName]] 1
                    }
                }
            }
        }
    }
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
        if {[dict exists $interface [get_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ---------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------
# The rising arrival midway between early and late, as the port budgets
# count it.
proc rise_arrival {pin {scene func_slow}} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {pins {scene func_slow}} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin $scene]}]
    }
    expr {$total / [llength $pins]}
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
proc report_bank_clock {file bank_pins interface_pins} {
    set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
    set report [open $file w]
    puts $report [format "%-10s %8s %10s %8s %10s %10s %10s %8s" \
        scene banks interface lead "tree min" "tree max" "tree mean" skew]
    foreach scene {func_slow func_fast} {
        set bank_arrival [mean_arrival $bank_pins $scene]
        set flop_arrival [mean_arrival $interface_pins $scene]
        set arrivals [lmap pin $register_pins {rise_arrival $pin $scene}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "%-10s %8.3f %10.3f %8.3f %10.3f %10.3f %10.3f %8.3f" \
            $scene $bank_arrival $flop_arrival [expr {$flop_arrival - $bank_arrival}] \
            $earliest $latest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [expr {$latest - $earliest}]]
    }
    puts $report "[llength $interface_pins] interface flops and [llength $register_pins] registers"
    close $report
    puts [exec cat $file]
}
