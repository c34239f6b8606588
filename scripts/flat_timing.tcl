# =====================================================================
# flat_timing.tcl   flat timing of both levels, one mode and corner
# =====================================================================

source flow/top/settings.tcl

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

set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/fec_lane"}]
set top_dir  [expr {[info exists ::env(TOP_DIR)]  ? $::env(TOP_DIR)  : "build/stompbox_fec"}]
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

read_liberty [require $kit/sg13g2_stdcell/lib/$cell_corner.lib]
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
        set sdc [require constraints/stompbox_fec_$mode.sdc]
        set spefs [list $top_spef {}]
        foreach instance $lane_instances {
            lappend spefs $lane_spef $instance
        }
        set sources [lsort -unique [list $top_source $lane_source]]
    }
    fec_lane {
        read_verilog $lane_netlist
        link_design fec_lane
        set sdc [require constraints/fec_lane_$mode.sdc]
        set spefs [list $lane_spef {}]
        set sources $lane_source
    }
    default {
        puts "FAIL  SCOPE must be stompbox_fec or fec_lane, not '$scope'"
        exit 1
    }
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
puts [format "FIGURE flat_setup_slack_%s_ns %.3f" $tag $setup_wns]
puts [format "FIGURE flat_hold_slack_%s_ns %.3f" $tag $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL  $scope $tag: negative slack"
    exit 1
}
puts "pass  $scope $tag"
exit 0
