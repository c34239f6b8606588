# =====================================================================
# timing.tcl   one level, mode and corner at a chosen core period
# =====================================================================

foreach name {LEVEL MODE CORNER PERIOD RELEASE OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set period  $::env(PERIOD)
set release [file normalize $::env(RELEASE)]
set out     [file normalize $::env(OUT)]
set budgets [expr {[info exists ::env(LANE_BUDGETS)] ? $::env(LANE_BUDGETS) : "committed"}]
file mkdir $out

if {$level ni {lane top flat} || $mode ni {func shift} || $corner ni {slow fast}
    || $budgets ni {committed scaled} || ![string is double -strict $period] || $period <= 0} {
    puts "FAIL  unknown level, mode, corner, budgets or period: $level $mode $corner $budgets $period"
    exit 1
}

proc require {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    return $path
}

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# The libraries are the ones that sign-off reads: the platform's cell
# library, which is an older revision than the kit's, and sign-off's own
# copy of the codeword bank's Liberty, in which a capacitance limit given
# as a string is rewritten as a number.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set map_master  RM_IHPSG13_1P_256x32_c2_bm_bist

# name  cells                   SRAMs             lane and monitor
set corners {
    slow  stdcell_slow_1p08V_125C slow_1p08V_125C   slow_1p08V_125C
    fast  stdcell_fast_1p32V_m40C fast_1p32V_m55C   fast_1p32V_m40C
}
lassign [lrange $corners [expr {[lsearch -exact $corners $corner] + 1}] end] cell_corner sram_corner view_corner

set signoff_level [expr {$level eq "lane" ? "fec_lane" : "stompbox_fec"}]
set signoff_dir   $release/signoff/$signoff_level

read_liberty [require $platform/lib/sg13g2_$cell_corner.lib]
read_liberty [require $signoff_dir/liberty$platform/lib/${bank_master}_$sram_corner.lib]
read_liberty [require $kit/sg13g2_sram/lib/${map_master}_$sram_corner.lib]
read_liberty [require views/process_monitor_$view_corner.lib]
if {$level eq "top"} {
    read_liberty [require $release/fec_lane/views/fec_lane_$view_corner.lib]
}

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
# The lane and the top are read from the databases that sign-off wrote and
# timed. The flat top joins both sign-off netlists, each level with its own
# extraction.
set spef_name $view_corner.spef
switch -- $level {
    lane - top {
        read_db [require $signoff_dir/layout/final.odb]
        set spefs [list [require $signoff_dir/parasitics/$spef_name] {}]
    }
    flat {
        read_lef [require $platform/lef/sg13g2_tech.lef]
        read_lef [require $platform/lef/sg13g2_stdcell.lef]
        read_lef [require $platform/lef/$bank_master.lef]
        read_lef [require $kit/sg13g2_sram/lef/$map_master.lef]
        read_lef [require views/process_monitor.lef]
        read_verilog [require $release/signoff/stompbox_fec/layout/final.v]
        read_verilog [require $release/signoff/fec_lane/layout/final.v]
        link_design -hier stompbox_fec
        set spefs [list [require $release/signoff/stompbox_fec/parasitics/$spef_name] {}]
        foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
            lappend spefs [require $release/signoff/fec_lane/parasitics/$spef_name] $instance
        }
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

# ---------------------------------------------------------------------
# Constraints at the period
# ---------------------------------------------------------------------
# The committed SDC is copied with the clk_core period of func mode set to
# the study's period. The scaled lane budgets also scale the dispatcher
# bus input delay and the credit output delay, which are the top's share of
# a 10 ns cycle.
set design [expr {$level eq "lane" ? "fec_lane" : "stompbox_fec"}]
set committed [require constraints/${design}_$mode.sdc]
set derived   $out/${mode}_$corner.sdc

set patterns {}
if {$mode eq "func"} {
    lappend patterns {^(create_clock -name clk_core -period )[0-9.]+(\s)} [format %.3f $period]
    if {$level eq "lane" && $budgets eq "scaled"} {
        lappend patterns {^(set_input_delay  \{\*\}\$outside -max )3\.00( \$lane_bus)$} \
            [format %.3f [expr {3.0 * $period / 10.0}]]
        lappend patterns {^(set_output_delay \{\*\}\$outside -max )6\.00( \[get_ports in_credit\])$} \
            [format %.3f [expr {6.0 * $period / 10.0}]]
    }
}
set source [open $committed]
set lines [split [read $source] \n]
close $source
set changed 0
foreach {pattern value} $patterns {
    set found 0
    set lines [lmap line $lines {
        if {[regexp $pattern $line -> head tail]} {
            incr found
            set line [regsub $pattern $line "\\1$value\\2"]
        }
        set line
    }]
    if {$found != 1} {
        puts "FAIL  $committed: expected one line matching {$pattern}, found $found"
        exit 1
    }
    incr changed
}
set copy [open $derived w]
puts -nonewline $copy [join $lines \n]
close $copy
puts "info  $design $mode: $changed line(s) of $committed changed in $derived"

# The SDC's loads are annotated only once the parasitics are read again.
read_parasitics $spefs
set ::clock_tree_built 1
read_sdc $derived
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spefs

set core_period [get_property [get_clocks clk_core] period]
set expected [expr {$mode eq "func" ? $period : 40.0}]
if {abs($core_period - $expected) > 1e-6} {
    puts "FAIL  clk_core period is $core_period, expected $expected"
    exit 1
}

# ---------------------------------------------------------------------
# Endpoint classes
# ---------------------------------------------------------------------
set top_units {
    u_input           {skid buffer}
    u_correlator      correlator
    u_aligner         aligner
    u_shifter         shifter
    u_dispatcher      dispatcher
    u_bridge          {register bridge}
    u_registers       {control registers}
    u_monitor_control {monitor control}
    u_reset_core      {reset synchronizers}
    u_reset_reg       {reset synchronizers}
}
set lane_units {
    u_input_fifo       {input FIFO}
    u_deinterleaver    deinterleaver
    u_bank0            {bank interface}
    u_bank1            {bank interface}
    u_output           {output stage}
    u_descriptor_queue {descriptor queue}
    u_reset            {reset synchronizer}
}

# Instance name, pin name and master of a pin, with no instance for a port
proc pin_info {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return [list "" $name ""]
    }
    set instance [$pin instance]
    set instance_name [get_full_name $instance]
    return [list $instance_name [string range $name [string length $instance_name/] end] [get_property $instance ref_name]]
}

proc unit_of {instance} {
    global top_units lane_units level
    set outer [lindex [split $instance /] 0]
    set prefix ""
    if {[regexp {^u_lane[0-3]$} $outer]} {
        if {$instance eq $outer} {
            return lanes
        }
        set prefix "lanes: "
        set instance [join [lrange [split $instance /] 1 end] /]
    } elseif {$level ne "lane" && [dict exists $top_units [lindex [split $outer .] 0]]} {
        return [dict get $top_units [lindex [split $outer .] 0]]
    }
    if {$level eq "lane" || $prefix ne ""} {
        set first [lindex [split $instance .] 0]
        if {[dict exists $lane_units $first]} {
            return "$prefix[dict get $lane_units $first]"
        }
        if {[regexp {^input_} $first]} {
            return "${prefix}input register"
        }
        return "${prefix}other ($first)"
    }
    return "other ($outer)"
}

proc port_group {port} {
    global level
    if {$level eq "lane"} {
        foreach {pattern group} {
            in_credit         {credit output}
            in_*              {dispatcher bus input}
            dec_ready         {decoder ready input}
            dec_*             {decoder outputs}
            scan_*            {scan ports}
            rst_*             {reset input}
        } {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    } else {
        foreach {pattern group} {
            dm_ready          {demapper ready output}
            dm_*              {demapper inputs}
            dec*_ready        {decoder ready inputs}
            dec*              {decoder outputs}
            reg_*             {register port}
            scan_*            {scan ports}
            rst_*             {reset inputs}
        } {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    return "port $port"
}

# Recovery and removal, clock gates, the monitor, the maximum delays of
# crossings and resets, scan links and SRAM access each form one class,
# ahead of the unit pairs.
proc classify {path_end} {
    global bank_master map_master
    set role [$path_end check_role]
    lassign [pin_info [get_property $path_end startpoint]] start_instance start_pin start_master
    lassign [pin_info [get_property $path_end endpoint]] end_instance end_pin end_master
    set lane_side [expr {[string match u_lane* $end_instance] ? "lanes: " : ""}]

    if {$role in {recovery removal}} {
        return "${lane_side}recovery and removal"
    }
    if {[string match sg13g2_slgcp* $end_master] || [$path_end is_gated_clock]} {
        return "${lane_side}clock gating"
    }
    if {$start_instance eq "u_monitor" || $end_instance eq "u_monitor"} {
        return "monitor"
    }
    if {[$path_end is_path_delay]} {
        if {$start_instance eq ""} {
            return "maximum delay: [port_group $start_pin]"
        }
        if {[unit_of $start_instance] eq "monitor control"} {
            return "monitor"
        }
        return "maximum delay: [unit_of $start_instance]"
    }
    if {$end_pin in {SCD SCE}} {
        return "${lane_side}scan chain links"
    }
    foreach {master name} [list $bank_master "codeword bank" $map_master "map bank"] {
        if {$start_master eq $master} {
            return "[expr {[string match u_lane* $start_instance] ? {lanes: } : {}}]$name read"
        }
        if {$end_master eq $master} {
            return "${lane_side}$name write"
        }
    }
    if {$start_instance eq ""} {
        set group [port_group $start_pin]
        set to [expr {$end_instance eq "" ? "port" : [unit_of $end_instance]}]
        return "$group to $to"
    }
    if {$end_instance eq ""} {
        return "[unit_of $start_instance] to [port_group $end_pin]"
    }
    return "[unit_of $start_instance] to [unit_of $end_instance]"
}

# ---------------------------------------------------------------------
# Stages of a reported path
# ---------------------------------------------------------------------
# Reads one path of report_path_end in full_clock_expanded format with
# input pins: the launch and capture clock latencies, the launch delay
# (clock to output, SRAM access or input delay), the cells and wires of
# the data path and the terms of the required time.
proc path_stages {text start_instance} {
    set stages [dict create launch_latency 0 capture_latency 0 launch_delay 0 sram_access 0 \
        external 0 cells 0 buffers 0 delay_cells 0 cell_delay 0 wire_delay 0 uncertainty 0 \
        pessimism 0 library 0 bound "" arrival "" required ""]
    set section header
    set items {}
    foreach line [split $text \n] {
        if {$section eq "header"} {
            if {[regexp {^-{10,}} $line]} {
                set section arrival
            }
            continue
        }
        if {$section eq "done"} {
            break
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+data (arrival|required) time} $line -> time which]} {
            dict set stages $which $time
            set section [expr {$which eq "arrival" ? "required" : "done"}]
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v]?)\s*(\S.*)$} $line -> delay time edge text]} {
            lappend items [list $section line $text $delay $time]
        }
    }
    if {[dict get $stages arrival] eq "" || [dict get $stages required] eq ""} {
        return ""
    }

    # Launch side
    set launch [lmap item $items {expr {[lindex $item 0] eq "arrival" && [lindex $item 1] eq "line" ? $item : [continue]}}]
    set edge_time 0
    set start -1
    set previous_time 0
    for {set index 0} {$index < [llength $launch]} {incr index} {
        lassign [lindex $launch $index] - - text delay time
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $text]} {
            set edge_time $time
        } elseif {$text eq "input external delay"} {
            dict set stages launch_latency [expr {$previous_time - $edge_time}]
            dict set stages external $delay
            set start [expr {$index + 1}]
            break
        } elseif {$start_instance ne "" && [string first "$start_instance/" $text] == 0} {
            dict set stages launch_latency [expr {$time - $edge_time}]
            set start [expr {$index + 1}]
            break
        }
        set previous_time $time
    }
    if {$start < 0 || $start >= [llength $launch]} {
        return ""
    }
    lassign [lindex $launch $start] - - text delay
    dict set stages launch_delay $delay
    if {[regexp {\((RM_\S+)\)$} $text]} {
        dict set stages sram_access $delay
    }

    # Data path: a pin of the same instance as the pin before it ends a cell arc
    set previous [string range [lindex $text 0] 0 [expr {[string last / [lindex $text 0]] - 1}]]
    foreach item [lrange $launch [expr {$start + 1}] end] {
        lassign $item - - text delay
        set pin [lindex $text 0]
        set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set cell [string trim [lindex $text end] ()]
        if {$instance ne "" && $instance eq $previous} {
            dict incr stages cells
            dict set stages cell_delay [expr {[dict get $stages cell_delay] + $delay}]
            if {[regexp {^sg13g2_(buf|inv)} $cell]} {
                dict incr stages buffers
            }
            if {[regexp {^sg13g2_dlygate} $cell]} {
                dict incr stages delay_cells
            }
        } else {
            dict set stages wire_delay [expr {[dict get $stages wire_delay] + $delay}]
        }
        set previous $instance
    }

    # Capture side
    set edge_time ""
    set last_pin ""
    foreach item $items {
        lassign $item section kind text delay time
        if {$section ne "required" || $kind ne "line"} {
            continue
        }
        if {$edge_time eq "" && [regexp {^clock \S+ \((rise|fall) edge\)} $text]} {
            set edge_time $time
        } elseif {[regexp {^\S+ \(\S+\)$} $text]} {
            set last_pin $time
        } elseif {$text eq "clock uncertainty"} {
            dict set stages uncertainty $delay
        } elseif {$text eq "clock reconvergence pessimism"} {
            dict set stages pessimism $delay
        } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $text]} {
            dict set stages library $delay
        } elseif {$text eq "output external delay"} {
            dict set stages external $delay
        } elseif {[regexp {^(max|min)_delay} $text]} {
            dict set stages bound $delay
        }
    }
    if {$edge_time ne "" && $last_pin ne ""} {
        dict set stages capture_latency [expr {$last_pin - $edge_time}]
    }
    return $stages
}

# Pin position in um, for the distance from startpoint to endpoint. The
# flat top is read without placement and gives none.
proc pin_point {pin} {
    global level
    if {$level eq "flat"} {
        return ""
    }
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

proc distance {from to} {
    set start [pin_point $from]
    set end   [pin_point $to]
    if {$start eq "" || $end eq ""} {
        return ""
    }
    format %.1f [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]
}

# ---------------------------------------------------------------------
# Every endpoint
# ---------------------------------------------------------------------
# The first report sets the format that report_path_end uses below.
report_checks -path_delay max -format full_clock_expanded -fields {input_pins} -digits 4 > $out/${mode}_${corner}_worst.rpt

set stage_fields {launch_latency capture_latency launch_delay sram_access external cells buffers delay_cells
    cell_delay wire_delay uncertainty pessimism library bound arrival required}
set endpoints [open $out/${mode}_${corner}_endpoints.tsv w]
set classes   [open $out/${mode}_${corner}_classes.tsv w]
set paths     [open $out/${mode}_${corner}_paths.rpt w]
puts $endpoints [join {check role slack class startpoint endpoint} \t]
puts $classes [join [concat {class check endpoints failing slack startpoint endpoint distance} $stage_fields] \t]

set failures 0
foreach delay {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL  $level $mode $corner: no $check endpoint found"
        exit 1
    }
    set worst [dict create]
    set counts [dict create]
    set failing [dict create]
    foreach path_end $ends {
        set class [classify $path_end]
        set slack [expr {[get_property $path_end slack]}]
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        puts $endpoints [join [list $check [$path_end check_role] [format %.4f $slack] $class $start $end] \t]
        dict incr counts $class
        dict incr failing $class [expr {$slack < 0}]
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $path_end $start $end]
        }
    }
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack path_end start end
        sta::redirect_string_begin
        sta::report_path_end $path_end
        set text [sta::redirect_string_end]
        puts $paths "# $check  $class\n$text"
        lassign [pin_info [get_property $path_end startpoint]] start_instance
        set stages [path_stages $text $start_instance]
        if {$stages eq ""} {
            puts "FAIL  $level $mode $corner: cannot read the stages of the worst $check path of '$class'"
            exit 1
        }
        set row [list $class $check [dict get $counts $class] [dict get $failing $class] [format %.4f $slack] $start $end \
            [distance [get_property $path_end startpoint] [get_property $path_end endpoint]]]
        foreach field $stage_fields {
            set value [dict get $stages $field]
            lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.4f $value] : $value}]
        }
        puts $classes [join $row \t]
        incr failures [dict get $failing $class]
    }
    set total_failing [tcl::mathop::+ {*}[dict values $failing]]
    puts [format "info  %-5s %-5s %-5s %-6s %6d endpoints, %5d failing" $level $mode $corner $check [llength $ends] $total_failing]
}
close $endpoints
close $classes
close $paths

# ---------------------------------------------------------------------
# Clock domains for the power estimate
# ---------------------------------------------------------------------
if {$level eq "top" && $mode eq "func"} {
    set registers [open $out/registers_clk_reg.txt w]
    foreach cell [all_registers -clock clk_reg -cells] {
        puts $registers [get_full_name $cell]
    }
    close $registers
}

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL  $level $mode $corner: no slack found ($value)"
        exit 1
    }
}
set tag ${level}_${mode}_${corner}
puts [format "FIGURE speed_setup_slack_%s_ns %.4f" $tag $setup_wns]
puts [format "FIGURE speed_hold_slack_%s_ns %.4f" $tag $hold_wns]
puts [format "FIGURE speed_failing_endpoints_%s %d" $tag $failures]
if {$failures > 0} {
    puts "fail  $tag at clk_core $period ns: $failures failing endpoints"
} else {
    puts "pass  $tag at clk_core $period ns"
}
exit 0
