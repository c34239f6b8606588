# =====================================================================
# clock_paths.tcl   shared and unshared clock path of the worst band paths
# =====================================================================

# The late and early derates act only on the clock path that launch and
# capture do not share: common path pessimism removal gives back the rest.
# For the worst setup paths between two of the top's own registers (clock
# gating checks aside), this
# report traces both clock pins up the tree to the cell where they part,
# and gives each side's clock delay below it. Needs clock_report.tcl.

# ---------------------------------------------------------------------
# Tree ancestry
# ---------------------------------------------------------------------
# The clock input of a tree cell: a clock gate's CLK, else its only input.
proc clock_input_iterm {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Output pins of the tree cells from a clock pin up to the clock port,
# nearest first, as database terminals.
proc clock_ancestors {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        lappend chain $driver
        set input [clock_input_iterm [$driver getInst]]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $chain
}

# ---------------------------------------------------------------------
# Arrival
# ---------------------------------------------------------------------
# Early and late rising arrival of clk_core at a pin, derates included.
proc clock_window {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk_core arrival at [get_full_name $pin]"
    }
    list $early $late
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
# Returns the largest unshared clock delay, launch or capture side, over
# the paths reported.
proc report_shared_clock {file scene count} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -path_delay max -scene $scene -group_path_count [expr {20 * $count}] \
        -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path_end $ends {
        set start_pin [get_property $path_end startpoint]
        set end_pin   [get_property $path_end endpoint]
        set start_cell [get_cells -of_objects $start_pin]
        set end_cell   [get_cells -of_objects $end_pin]
        if {$start_cell eq "" || $end_cell eq ""} {
            continue
        }
        set start_inst [$block findInst [get_full_name $start_cell]]
        set end_inst   [$block findInst [get_full_name $end_cell]]
        if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
            continue
        }
        if {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
            continue
        }
        set launch  [$start_inst findITerm CLK]
        set capture [$end_inst findITerm CLK]
        if {$launch eq "NULL" || $capture eq "NULL" || [$end_inst findITerm GCLK] ne "NULL"} {
            continue
        }
        set launch_chain  [clock_ancestors $launch]
        set capture_chain [clock_ancestors $capture]
        set common ""
        foreach driver $launch_chain {
            if {$driver in $capture_chain} {
                set common $driver
                break
            }
        }
        if {$common eq ""} {
            error "no common clock cell for [get_full_name $start_pin] and [get_full_name $end_pin]"
        }
        lassign [clock_window [iterm_pin $common] $scene] common_early common_late
        lassign [clock_window [iterm_pin $launch] $scene] launch_early launch_late
        lassign [clock_window [iterm_pin $capture] $scene] capture_early capture_late
        set launch_unshared  [expr {($launch_early + $launch_late - $common_early - $common_late) / 2}]
        set capture_unshared [expr {($capture_early + $capture_late - $common_early - $common_late) / 2}]
        set cost [expr {($launch_late - $common_late) - ($capture_early - $common_early) - ($launch_unshared - $capture_unshared)}]
        lappend rows [list [get_property $path_end slack] [expr {($common_early + $common_late) / 2}] \
            $launch_unshared $capture_unshared $cost [string map {\\ {}} [[$common getInst] getName]] \
            [get_full_name $start_pin] [get_full_name $end_pin]]
        if {[llength $rows] == $count} {
            break
        }
    }
    if {[llength $rows] < $count} {
        error "only [llength $rows] band-to-band setup paths found at $scene"
    }
    set worst 0.0
    set report [open $file w]
    puts $report "Worst $count setup paths between two top registers at $scene: the clock cell where"
    puts $report "launch and capture part, its arrival, and each side's clock delay below it"
    puts $report "(mean of early and late). Derate cost: late launch less early capture below"
    puts $report "the common cell, over their mean difference."
    puts $report [format "%8s %8s %8s %8s %8s  %-28s %s" slack common launch capture derate "common cell" "start -> end"]
    foreach row $rows {
        lassign $row slack common launch capture cost cell start end
        set worst [expr {max($worst, $launch, $capture)}]
        puts $report [format "%8.3f %8.3f %8.3f %8.3f %8.3f  %-28s %s -> %s" $slack $common $launch $capture $cost $cell $start $end]
    }
    puts $report [format "largest unshared clock delay %.3f ns" $worst]
    close $report
    puts [exec cat $file]
    return $worst
}
