# =====================================================================
# scan_stitch.tcl   scan chains by clock and placed location
# =====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# ---------------------------------------------------------------------
# Scan flops by clock port
# ---------------------------------------------------------------------
# The clock is traced back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Each level's chain plan names the clock ports and the chains of each.
set flops_by_clock [dict create]
foreach {clock count} $scan_chain_plan {
    dict set flops_by_clock $clock {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops_by_clock $source]} {
        error "[$inst getName] is clocked from '$source'"
    }
    dict lappend flops_by_clock $source $inst
}

# ---------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------
# Bands of eight rows are walked in turn, west to east and back, so that each
# chain link stays short.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc by_location {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The flops of each clock are shared out in order among its chains.
set chains {}
set chain_clocks {}
foreach {clock count} $scan_chain_plan {
    set flops [by_location [dict get $flops_by_clock $clock] $band_height]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        lappend chains [lrange $flops $first $last]
        lappend chain_clocks $clock
    }
}

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
proc output_net {block inst label} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        $q connect $net
    }
    return $net
}

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-48s %s" chain clock flops first last]
set chain 0
foreach members $chains {
    if {[llength $members] > $scan_chain_limit} {
        error "chain $chain holds [llength $members] flops, more than $scan_chain_limit"
    }

    # A chain must not end on a synchronizer's first stage, whose output may
    # still be settling when the chain is unloaded.
    if {[regexp {(^|[./])stage1\y} [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in_term connect $previous
    }
    set index 0
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst "scan_link_${chain}_$index"]
        incr index
    }

    # The port leaves its tie cell for the chain's last flop. A tie net that
    # still feeds other pins keeps them under a name of its own, because a
    # net that bears the port's name would be joined to the port when the
    # layout is read back.
    set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out_term getNet]
    $scan_out_term disconnect
    $scan_out_term connect $previous
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$scan_out_term getName]} {
        $tie_net rename "scan_tie_$chain"
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set clock [lindex $chain_clocks $chain]
    puts $report [format "%-6d %-9s %6d  %-48s %s" $chain $clock [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr chain
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]
