# =====================================================================
# power_split.tcl   top power on the workload by group
# =====================================================================
#
# Splits the top's power on the workload into the groups of specification
# section 13.4: the clock network (clock buffers, clock gates and the
# registers' clock pins), registers (the rest of their power), combinational
# logic, the map memories, the monitor and the lanes. It reads the inputs of
# a finished sign-off power run in POWER_OUT (its final layout, typical
# parasitics, cell and macro views, port loads and the workload's activity)
# and writes POWER_OUT/power_split.txt. The registers' clock pin power is the
# registers' internal power once the activity of every other register pin is
# set to zero. The lanes count at their own sign-off run's power, as the
# top's sign-off counts them: LANE_REPORT names that run's report.json.

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

if {![info exists ::env(POWER_OUT)]} {
    fail "POWER_OUT names no sign-off output folder"
}
set out $::env(POWER_OUT)
foreach path [list $out/layout/final.odb $out/parasitics/typ_1p20V_25C.spef $out/activity/activity.tcl \
              $out/power/ports.sdc $out/power/instances.tsv] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
if {![info exists ::env(LANE_REPORT)] || ![file exists $::env(LANE_REPORT)]} {
    fail "LANE_REPORT names no lane sign-off report"
}
set channel [open $::env(LANE_REPORT)]
set lane_text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $lane_text -> lane_mw]} {
    fail "$::env(LANE_REPORT) holds no power_mw figure"
}
set macro_libs [lsort [glob -nocomplain $out/power/macro*.lib]]
if {[llength $macro_libs] == 0} {
    fail "no macro views in $out/power"
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $out/layout/final.odb
set spef $out/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $out/power/ports.sdc
namespace eval ::so {}
source $out/activity/activity.tcl

# ---------------------------------------------------------------------
# Clock network cells
# ---------------------------------------------------------------------
# From the clock ports through buffers, inverters and clock gates, up to
# the registers, memories and lanes that the clocks reach.
set clock_cells [dict create]
set frontier [get_nets {clk_core clk_reg}]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            set cell [get_property $inst ref_name]
            if {[dict exists $clock_cells $name]} {
                continue
            }
            set gate [regexp {^sg13g2_s?lgcp_} $cell]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell] && !$gate} {
                continue
            }
            if {$gate && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            dict set clock_cells $name 1
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne ""} {
                    lappend next $output_net
                }
            }
        }
    }
    set frontier $next
}

# ---------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------
set groups {clock registers combinational memories monitor lanes}
foreach group $groups {
    foreach part {internal switching leakage} {
        set sum($group,$part) 0.0
    }
}
set registers {}
set lane_count 0
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[regexp {^RM_IHPSG13_} $cell]} {
        set group memories
    } elseif {$cell eq "process_monitor"} {
        set group monitor
    } elseif {$cell eq "fec_lane"} {
        set group lanes
        incr lane_count
    } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $cell]} {
        set group registers
        lappend registers $inst
    } else {
        set group combinational
    }
    set sum($group,internal)  [expr {$sum($group,internal)  + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage)   [expr {$sum($group,leakage)   + $leakage}]
}

# The registers' clock pins: internal power with every other pin still.
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst -filter "direction == input || direction == output"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend still $pin
        }
    }
}
set_power_activity -pins $still -density 0 -duty 0.5
set clock_pins 0.0
foreach inst $registers {
    set clock_pins [expr {$clock_pins + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------
proc mw {watts} { format %8.3f [expr {1000.0 * $watts}] }
set report [open $out/power_split.txt w]
puts $report "Top power on the workload by group, mW, from the sign-off power run in $out"
puts $report [format "%-34s %8s %8s %8s %8s" group internal switch leakage total]
set total 0.0
foreach group $groups {
    set internal $sum($group,internal)
    set label [dict get {clock "clock buffers and gates" registers "registers" combinational "combinational logic" \
        memories "map memories" monitor "process monitor" lanes "lanes (each its own run's total)"} $group]
    set group_total [expr {$internal + $sum($group,switching) + $sum($group,leakage)}]
    if {$group eq "lanes"} {
        set group_total [expr {$group_total + $lane_count * $lane_mw / 1000.0}]
        puts $report [format "%-34s %8s %8s %8s %s" "$label, $lane_count" - - - [mw $group_total]]
    } else {
        puts $report [format "%-34s %s %s %s %s" $label [mw $internal] [mw $sum($group,switching)] [mw $sum($group,leakage)] [mw $group_total]]
    }
    set total [expr {$total + $group_total}]
}
puts $report [format "%-34s %8s %8s %8s %s" "total" "" "" "" [mw $total]]
puts $report ""
set network [expr {$sum(clock,internal) + $sum(clock,switching) + $sum(clock,leakage) + $clock_pins}]
set rest [expr {$sum(registers,internal) + $sum(registers,switching) + $sum(registers,leakage) - $clock_pins}]
puts $report [format "%-34s %s" "register clock pins (internal)" [mw $clock_pins]]
puts $report [format "%-34s %s" "clock network with clock pins" [mw $network]]
puts $report [format "%-34s %s" "registers less clock pins" [mw $rest]]
set clock_area 0.0
set clock_gates 0
foreach name [dict keys $clock_cells] {
    set cell [get_cells $name]
    set clock_area [expr {$clock_area + [get_property [get_lib_cells -of_objects $cell] area]}]
    if {[regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]]} {
        incr clock_gates
    }
}
puts $report [format "%d clock cells (%d clock gates, %d buffers and inverters), %.1f um2; %d registers" \
    [dict size $clock_cells] $clock_gates [expr {[dict size $clock_cells] - $clock_gates}] $clock_area [llength $registers]]
close $report
puts [exec cat $out/power_split.txt]
puts "FIGURE power_split_total_mw [format %.3f [expr {1000.0 * $total}]]"
puts "FIGURE clock_network_mw [format %.3f [expr {1000.0 * $network}]]"
