# =====================================================================
# flat_timing.tcl   flat timing of both levels, one mode and corner
# =====================================================================

source flow/top/settings.tcl
source scripts/sdc_budgets.tcl

foreach name {SCOPE MODE CORNER OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set scope  $::env(SCOPE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)
file mkdir $out

set lane_dir        [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/fec_lane"}]
set top_dir         [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/stompbox_fec"}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

proc require {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    return $path
}

# Each level is read as its sign-off run wrote it: the final netlist and the
# parasitics extracted at the corner's own RC (maximum at slow, minimum at
# fast). Without a sign-off run, the flow's netlist and nominal SPEF stand in,
# and the figures say so.
proc level_files {level flow_dir corner_name} {
    set signoff_dir build/signoff/$level
    if {$level eq "stompbox_fec" && [info exists ::env(TOP_SIGNOFF)]} {
        set signoff_dir $::env(TOP_SIGNOFF)
    }
    set netlist $signoff_dir/layout/final.v
    set spef    $signoff_dir/parasitics/$corner_name.spef
    if {[file readable $netlist] && [file readable $spef]} {
        if {[file mtime $spef] < [file mtime $flow_dir/final.def]} {
            puts "FAIL  the sign-off extraction of $level is older than $flow_dir/final.def: run its sign-off again"
            exit 1
        }
        return [list $netlist $spef signoff]
    }
    foreach name [list final_$corner_name.spef final.spef] {
        if {[file readable $flow_dir/$name] && [file readable $flow_dir/final.v]} {
            return [list $flow_dir/final.v $flow_dir/$name flow]
        }
    }
    puts "FAIL  no extracted parasitics for $level at $corner_name"
    exit 1
}

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
set row [lsearch -exact $corners $corner]
if {$corner ni {slow fast} || $row < 0 || $mode ni {func shift}} {
    puts "FAIL  unknown mode or corner: $mode $corner"
    exit 1
}
lassign [lrange $corners $row+1 $row+3] cell_corner sram_corner view_corner

read_liberty [require $platform/lib/$cell_corner.lib]
foreach master [list $bank_master $map_master] {
    read_liberty [require $kit/sg13g2_sram/lib/${master}_$sram_corner.lib]
}
read_liberty [require views/${monitor_master}_$view_corner.lib]

# ---------------------------------------------------------------------
# Netlists and constraints
# ---------------------------------------------------------------------
# The SDC's port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1

lassign [level_files fec_lane $lane_dir $view_corner] lane_netlist lane_spef lane_source
switch -- $scope {
    stompbox_fec {
        lassign [level_files stompbox_fec $top_dir $view_corner] top_netlist top_spef top_source
        read_verilog $top_netlist
        read_verilog $lane_netlist
        link_design stompbox_fec
        set sdc [require $constraints_dir/stompbox_fec_$mode.sdc]
        set spefs [list $top_spef {}]
        foreach instance $lane_instances {
            lappend spefs $lane_spef $instance
        }
        set sources [lsort -unique [list $top_source $lane_source]]
    }
    fec_lane {
        read_verilog $lane_netlist
        link_design fec_lane
        set sdc [require $constraints_dir/fec_lane_$mode.sdc]
        set spefs [list $lane_spef {}]
        set sources $lane_source
    }
    default {
        puts "FAIL  SCOPE must be stompbox_fec or fec_lane, not '$scope'"
        exit 1
    }
}

# ---------------------------------------------------------------------
# Lane port budgets
# ---------------------------------------------------------------------
# Each group's budget is read from the lane's SDC of the mode, in ns from
# the mean clock arrival at the lane's registers. The reset has no budget in
# functional mode, where both levels bound it by a maximum delay instead.
# group      direction ports                                                       budgeted in
set port_groups {
    in_bus    in  {in_valid in_first in_last in_data[*] in_desc[*] in_scale[*]}   {func shift}
    in_credit out {in_credit}                                                      {func shift}
    dec_out   out {dec_valid dec_last dec_data[*] dec_desc[*]}                     {func shift}
    dec_ready in  {dec_ready}                                                      {func shift}
    scan_in   in  {scan_in[*]}                                                     {func shift}
    scan_out  out {scan_out[*]}                                                    {func shift}
    reset     in  {rst_core_n}                                                     {shift}
}

set lane_sdc_file [require $constraints_dir/fec_lane_$mode.sdc]
if {[catch {sdc_read $lane_sdc_file} lane_sdc]} {
    puts "FAIL  $lane_sdc"
    exit 1
}

set budgets [dict create]
set budget_failures 0
set first_lane [lindex $lane_instances 0]
foreach {group direction ports modes} $port_groups {
    if {$mode ni $modes} {
        continue
    }
    if {$scope eq "stompbox_fec"} {
        set names [lmap pin [get_pins -quiet [lmap port $ports {string cat $first_lane/$port}]] {
            string range [get_full_name $pin] [string length $first_lane/] end
        }]
    } else {
        set names [lmap port [get_ports -quiet $ports] {get_full_name $port}]
    }
    if {$names eq ""} {
        puts "FAIL  no lane port of group $group"
        incr budget_failures
        continue
    }
    if {[catch {sdc_budget $lane_sdc [dict get {in input out output} $direction] $names} budget]} {
        puts "FAIL  $lane_sdc_file, group $group: $budget"
        incr budget_failures
        continue
    }
    lassign $budget clock budget_max budget_min
    dict set budgets $group [list $budget_max $budget_min]
    puts [format "info  lane budget %-9s %-5s max %6.2f min %6.2f ns (%s, %d ports)" \
        $group $mode $budget_max $budget_min $clock [llength $names]]
}

# clk_core setup and hold uncertainty and period of the lane's budgets
if {[catch {
    set uncertainty [dict create max [sdc_clock $lane_sdc clk_core setup] min [sdc_clock $lane_sdc clk_core hold]]
    set lane_period [sdc_clock $lane_sdc clk_core period]
} message]} {
    puts "FAIL  $lane_sdc_file: $message"
    incr budget_failures
}
if {$budget_failures > 0} {
    exit 1
}

proc read_parasitics {spefs} {
    foreach {spef instance} $spefs {
        if {$instance eq ""} {
            read_spef $spef
        } else {
            read_spef -path $instance $spef
        }
    }
}

# The SDC's loads are annotated only once the parasitics are read again.
read_parasitics $spefs
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $spefs
puts "info  $scope $mode $corner ([join $sources {, }] extraction): [join [lsort -unique [lmap {spef instance} $spefs {set spef}]] {, }]"

# ---------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------
set tag ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/setup_$tag.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold_$tag.rpt
report_check_types -max_slew -max_capacitance -violators > $out/electrical_$tag.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL  $scope $tag: no slack found ($value)"
        exit 1
    }
}

puts [format "info  %-6s %-5s setup WNS %8.3f TNS %9.3f  hold WNS %8.3f TNS %9.3f ns" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# ---------------------------------------------------------------------
# Lane port groups
# ---------------------------------------------------------------------
# Every group is timed in both modes, except the reset's hold in functional
# mode, whose removal is not timed.
proc expected_group {group mode delay} {
    expr {!($group eq "reset" && $mode eq "func" && $delay eq "min")}
}

# The lane's budgets must hold at the clk_core period that is timed here.
set period [get_property [get_clocks clk_core] period]
if {abs($period - $lane_period) > 1e-6} {
    puts [format "FAIL  %s budgets clk_core at %g ns, but %s times it at %g ns" $lane_sdc_file $lane_period $sdc $period]
    exit 1
}

# Mean rising clock arrival at each lane's registers, midway between early and late
proc lane_clock_means {instances} {
    set sums [dict create]
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {$instance ni $instances} {
            continue
        }
        with_output_to_variable text {
            report_arrival -digits 4 $pin
        }
        if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict lappend sums $instance [expr {($early + $late) / 2.0}]
        }
    }
    set means [dict create]
    foreach instance $instances {
        if {![dict exists $sums $instance]} {
            puts "FAIL  no clk_core register found in $instance"
            exit 1
        }
        set arrivals [dict get $sums $instance]
        dict set means $instance [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# Flat slack of every endpoint's worst path through the group, split where
# the path crosses the lane boundary. The boundary is the lane cell next to
# the port, so the short wire between that cell and the pin counts for the
# top. The top's share is the path's slack had the lane met its budget
# exactly, and the lane's share is the rest. The paths are read from the
# timing report, because the points of a path object can come back without
# their pins.
proc group_paths {pins delay} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
            -format full -fields {input_pins} -digits 4
    }
    set paths {}
    set points {}
    set launch 0
    foreach line [split $text \n] {
        if {[string match Startpoint:* $line]} {
            set points {}
            set launch 1
        } elseif {[string match "*data arrival time*" $line]} {
            set launch 0
        } elseif {$launch && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> arrival pin]} {
            lappend points $pin $arrival
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            lappend paths [list $slack $points]
        }
    }
    return $paths
}

proc group_slack {lane ports direction budget delay mean} {
    global period uncertainty
    set worst [dict create flat 1e9 top 1e9 lane 1e9 flat_at ""]
    set pins [get_pins -quiet [lmap port $ports {string cat $lane/$port}]]
    if {[llength $pins] == 0} {
        return {}
    }
    set paths [group_paths $pins $delay]
    if {[llength $paths] == 0} {
        return {}
    }
    foreach path $paths {
        lassign $path slack points
        set inside {}
        foreach {name arrival} $points {
            if {[string match $lane/* $name]} {
                lappend inside $name $arrival
            }
        }
        if {$inside eq ""} {
            puts "FAIL  a path through $lane has no point inside it"
            exit 1
        }
        if {$slack < [dict get $worst flat]} {
            dict set worst flat $slack
            dict set worst flat_at [lindex $inside 0]
        }
        if {$budget eq ""} {
            continue
        }
        lassign $budget budget_max budget_min
        set arrival [lindex $inside [expr {$direction eq "in" ? 1 : "end"}]]
        if {$delay eq "max"} {
            if {$direction eq "in"} {
                set top [expr {$mean + $budget_max - $arrival}]
                set lane_share [expr {$slack - $top}]
            } else {
                set lane_share [expr {$mean + $period - [dict get $uncertainty max] - $budget_max - $arrival}]
                set top [expr {$slack - $lane_share}]
            }
        } else {
            if {$direction eq "in"} {
                set top [expr {$arrival - $mean - $budget_min}]
                set lane_share [expr {$slack - $top}]
            } else {
                set lane_share [expr {$arrival - $mean - [dict get $uncertainty min] + $budget_min}]
                set top [expr {$slack - $lane_share}]
            }
        }
        dict set worst top  [expr {min([dict get $worst top], $top)}]
        dict set worst lane [expr {min([dict get $worst lane], $lane_share)}]
    }
    return $worst
}

set group_failures 0
if {$scope eq "stompbox_fec"} {
    set lane_means [lane_clock_means $lane_instances]
    dict for {instance mean} $lane_means {
        puts [format "info  %-6s %-5s %s registers at %.3f ns mean clock arrival" $mode $corner $instance $mean]
    }
    foreach {group direction ports modes} $port_groups {
        set budget [expr {[dict exists $budgets $group] ? [dict get $budgets $group] : ""}]
        foreach delay {max min} check {setup hold} {
            set expected [expected_group $group $mode $delay]
            set worst [dict create flat 1e9 top 1e9 lane 1e9 flat_at ""]
            set missing {}
            foreach lane $lane_instances {
                set found [group_slack $lane $ports $direction $budget $delay [dict get $lane_means $lane]]
                if {$found eq ""} {
                    lappend missing $lane
                    continue
                }
                if {[dict get $found flat] < [dict get $worst flat]} {
                    dict set worst flat    [dict get $found flat]
                    dict set worst flat_at [dict get $found flat_at]
                }
                foreach share {top lane} {
                    dict set worst $share [expr {min([dict get $worst $share], [dict get $found $share])}]
                }
            }
            if {$expected && $missing ne ""} {
                puts "FAIL  $scope $tag: no $check path through $group of [join $missing {, }]"
                incr group_failures
            }
            if {[llength $missing] == [llength $lane_instances]} {
                continue
            }
            set shares [expr {$budget eq "" || [dict get $worst top] > 1e8 ? "top       -  lane       -" : \
                [format "top %7.3f  lane %7.3f" [dict get $worst top] [dict get $worst lane]]}]
            puts [format "info  port_group %-9s %-5s %-5s %-5s flat %7.3f  %s  (%s)" $group $check $mode $corner \
                [dict get $worst flat] $shares [dict get $worst flat_at]]
        }
    }
} else {
    foreach {group direction ports modes} $port_groups {
        set pins [get_ports $ports]
        foreach delay {max min} check {setup hold} {
            set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
            set expected [expected_group $group $mode $delay]
            if {[llength $paths] == 0} {
                if {$expected} {
                    puts "FAIL  $scope $tag: no $check path through $group"
                    incr group_failures
                }
                continue
            }
            set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
            puts [format "info  port_group %-9s %-5s %-5s %-5s lane %7.3f" $group $check $mode $corner $slack]
        }
    }
}
puts [format "FIGURE flat_setup_slack_%s_ns %.3f" $tag $setup_wns]
puts [format "FIGURE flat_hold_slack_%s_ns %.3f" $tag $hold_wns]
if {$group_failures > 0} {
    exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL  $scope $tag: negative slack"
    exit 1
}
puts "pass  $scope $tag"
exit 0
