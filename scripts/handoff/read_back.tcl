# =====================================================================
# read_back.tcl   hand-off abstract and timing view read back
# =====================================================================

source scripts/sdc_budgets.tcl

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set folder  $::env(HANDOFF_DIR)/$level
set lef     [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$folder/$level.lef"}]
set netlist $folder/$level.v
set sdc_file [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/${level}_func.sdc
set failures 0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# ---------------------------------------------------------------------
# Expected ports, sides, layers and budgets
# ---------------------------------------------------------------------
# Each group's clock and outside delay, max and min, counted from the
# register clock arrival, are those that the level's functional SDC sets on
# every port of the group. A port with no budget row must be a clock or a
# static input.

# level        pattern                                     side  layer
set sides {
    fec_lane     {^dec_}                                     north Metal4
    fec_lane     {.}                                         south Metal4
    stompbox_fec {^dm_}                                      west  Metal3
    stompbox_fec {^dec[0-3]_}                                north Metal4
    stompbox_fec {.}                                         south Metal4
}

# level        group          dir    ports
set budgets {
    fec_lane     lane_bus       input  {^in_(valid|first|last|data|desc|scale)}
    fec_lane     credit         output {^in_credit$}
    fec_lane     decoder_out    output {^dec_(valid|last|data|desc)}
    fec_lane     decoder_ready  input  {^dec_ready$}
    fec_lane     scan_out       output {^scan_out}
    stompbox_fec demapper_in    input  {^dm_(valid|llr|side)}
    stompbox_fec demapper_ready output {^dm_ready$}
    stompbox_fec decoder_out    output {^dec[0-3]_(valid|last|data|desc)}
    stompbox_fec decoder_ready  input  {^dec[0-3]_ready$}
    stompbox_fec register_in    input  {^reg_(req|we|addr|wdata)}
    stompbox_fec register_out   output {^reg_(ack|rdata)}
    stompbox_fec scan_out_reg   output {^scan_out\[5\]$}
    stompbox_fec scan_out       output {^scan_out}
}

# Ports that the functional view leaves without a timed path: clocks,
# the mode pins under case analysis, the scan inputs behind a held scan
# enable, and the resets, which reach only asynchronous clears.
set untimed {^(clk_core|clk_reg|scan_en|test_mode|rst_core_n|rst_reg_n|scan_in\[\d+\])$}

set supplies [dict get {fec_lane {VDD POWER VSS GROUND} stompbox_fec {VDD POWER VSS GROUND VDD_MON POWER}} $level]
set signal_layers [dict get {
    fec_lane     {Metal1 Metal2 Metal3 Metal4 Metal5}
    stompbox_fec {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
} $level]
set top_layer [dict get {fec_lane TopMetal1 stompbox_fec TopMetal2} $level]

# clocks of the level's functional SDC
if {[catch {
    set sdc [sdc_read $sdc_file]
    set clocks {}
    foreach clock [dict keys [dict get $sdc clocks]] {
        lappend clocks $clock [sdc_clock $sdc $clock sources] [sdc_clock $sdc $clock period] \
            [sdc_clock $sdc $clock setup] [sdc_clock $sdc $clock hold]
    }
} message]} {
    fail "$sdc_file: $message"
    exit 1
}
if {$clocks eq ""} {
    fail "$sdc_file creates no clock"
    exit 1
}

# ---------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------
set ports {}
set declarations {}
set channel [open $netlist]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction high low name]} {
        lappend declarations $line
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    if {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $channel
puts "info  $netlist: [dict size $ports] signal ports"
if {[dict size $ports] == 0} {
    fail "no ports read from $netlist"
}

# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$lef holds no macro $level"
    exit 1
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "info  %s: %.2f by %.2f um" $lef $width $height]

set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
        if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
            fail "supply pin $name of type $type is not expected"
        }
        dict set lef_supplies $name 1
        continue
    }
    dict set lef_pins $name 1

    # side from the pin's box against the outline
    set side ""
    set layer ""
    foreach {rule_level pattern rule_side rule_layer} $sides {
        if {$rule_level eq $level && [regexp $pattern $name]} {
            set side $rule_side
            set layer $rule_layer
            break
        }
    }
    set box [$mterm getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set at [dict create south [expr {$y0 <= 0.001}] north [expr {$y1 >= $height - 0.001}] \
                        west [expr {$x0 <= 0.001}] east [expr {$x1 >= $width - 0.001}]]
    if {![dict get $at $side]} {
        fail [format "pin %s at (%.2f %.2f %.2f %.2f) is not on the %s edge" $name $x0 $y0 $x1 $y1 $side]
    }
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set pin_layer [[$geometry getTechLayer] getName]
            if {$pin_layer ne $layer} {
                fail "pin $name is on $pin_layer, not $layer"
            }
        }
    }
}
foreach name [dict keys $supplies] {
    if {![dict exists $lef_supplies $name]} {
        fail "supply pin $name is missing from the abstract"
    }
}

# obstructions on every signal layer, none above the level's top layer
set tech_layers [lmap layer [[[ord::get_db] getTech] getLayers] {$layer getName}]
set obstructed {}
foreach obstruction [$master getObstructions] {
    dict set obstructed [[$obstruction getTechLayer] getName] 1
}
puts "info  obstructions on [join [dict keys $obstructed] {, }]"
foreach layer $signal_layers {
    if {![dict exists $obstructed $layer]} {
        fail "no obstruction on $layer, which the level routes on"
    }
}
foreach layer [dict keys $obstructed] {
    if {[lsearch -exact $tech_layers $layer] > [lsearch -exact $tech_layers $top_layer]} {
        fail "obstruction on $layer, above the level's top layer $top_layer"
    }
}

# pins of the abstract against the netlist
foreach name [dict keys $ports] {
    if {![dict exists $lef_pins $name]} {
        fail "port $name of the netlist has no pin in the abstract"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $ports $name]} {
        fail "pin $name of the abstract is no port of the netlist"
    }
}

# ---------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------
set view_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set liberty [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "$folder/${level}_$view_name.lib"}]
read_liberty $liberty
set library [lindex [get_libs ${level}_$view_name] 0]
if {$library eq ""} {
    fail "$liberty holds no library ${level}_$view_name"
    exit 1
}
set lib_pins {}
foreach lib_pin [get_lib_pins ${level}_$view_name/$level/*] {
    dict set lib_pins [get_name $lib_pin] 1
}
foreach name [dict keys $ports] {
    if {![dict exists $lib_pins $name]} {
        fail "port $name of the netlist has no pin in $liberty"
    }
}

# Insertion delay of each clock at zero slew, from the view's own
# max_clock_tree_path table. The timer counts the view's clock tree paths
# into its arcs only on a propagated clock, so the block's clocks are
# propagated and the outside is a virtual clock at the insertion delay.
proc insertion {liberty clock} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    set start [string first "timing_type : max_clock_tree_path;" $text $start]
    if {$start < 0 || ![regexp -start $start {cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $text -> value]} {
        error "$liberty gives no max_clock_tree_path for $clock"
    }
    return $value
}

# wrapper around one instance of the block
set wrapper [file join [file dirname $liberty] read_back_${level}_$corner.v]
set channel [open $wrapper w]
puts $channel "module read_back_$level ([join [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {, }]);"
foreach line $declarations {
    puts $channel $line
}
set connections [lmap name [lsort -unique [lmap name [dict keys $ports] {regsub {\[\d+\]$} $name {}}]] {string cat ".$name" "($name)"}]
puts $channel "  $level u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design read_back_$level

# ---------------------------------------------------------------------
# Constraints from the budgets
# ---------------------------------------------------------------------
foreach {clock port period setup hold} $clocks {
    set latency [insertion $liberty $port]
    create_clock -name $clock -period $period [get_ports $port]
    set_propagated_clock [get_clocks $clock]
    create_clock -name ${clock}_registers -period $period
    set_clock_latency -source $latency [get_clocks ${clock}_registers]
    set_clock_uncertainty -setup $setup [get_clocks "$clock ${clock}_registers"]
    set_clock_uncertainty -hold  $hold  [get_clocks "$clock ${clock}_registers"]
    puts [format "info  %s period %g ns, uncertainty %g / %g ns, insertion %.3f ns" $clock $period $setup $hold $latency]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.010 [all_outputs]

set grouped {}
foreach {rule_level group direction pattern} $budgets {
    if {$rule_level ne $level} {
        continue
    }
    set members {}
    foreach name [dict keys $ports] {
        if {[dict get $ports $name] eq $direction && [regexp $pattern $name] && ![dict exists $grouped $name]} {
            lappend members $name
            dict set grouped $name $group
        }
    }
    if {$members eq {}} {
        fail "budget group $group matches no port"
        continue
    }
    if {[catch {sdc_budget $sdc $direction $members} budget]} {
        fail "$sdc_file, group $group: $budget"
        continue
    }
    lassign $budget clock maximum minimum
    puts [format "info  budget %-14s %-8s max %6.2f min %6.2f ns (%d ports)" $group $clock $maximum $minimum [llength $members]]
    dict set group_ports $group $members
    set objects [get_ports $members]
    if {$direction eq "input"} {
        set_input_delay -clock ${clock}_registers -max $maximum $objects
        set_input_delay -clock ${clock}_registers -min $minimum $objects
    } else {
        set_output_delay -clock ${clock}_registers -max $maximum $objects
        set_output_delay -clock ${clock}_registers -min $minimum $objects
    }
}
foreach name [dict keys $ports] {
    if {![dict exists $grouped $name] && ![regexp $untimed $name]} {
        fail "port $name has no budget"
    }
}

# ---------------------------------------------------------------------
# Port slack by group
# ---------------------------------------------------------------------
# Each endpoint's worst slack, from the end-point report: the ports for
# outputs and the block's own pins for inputs. The report runs at global
# level, where with_output_to_variable evaluates its body.
proc endpoint_slacks {delay} {
    set ::report_delay $delay
    with_output_to_variable ::report_text {
        report_checks -path_delay $::report_delay -format end -group_path_count 100000 -endpoint_path_count 1 -digits 3
    }
    set text $::report_text
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            regsub {^u_block/} $endpoint {} endpoint
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

set setup [endpoint_slacks max]
set hold  [endpoint_slacks min]
foreach group [dict keys $group_ports] {
    set worst_setup ""
    set worst_hold  ""
    set missing {}
    foreach name [dict get $group_ports $group] {
        if {![dict exists $setup $name] || ![dict exists $hold $name]} {
            lappend missing $name
            continue
        }
        set value [dict get $setup $name]
        if {$worst_setup eq "" || $value < $worst_setup} { set worst_setup $value }
        set value [dict get $hold $name]
        if {$worst_hold eq "" || $value < $worst_hold} { set worst_hold $value }
    }
    if {$missing ne {}} {
        fail "$group: [llength $missing] ports without a timed path ([lrange $missing 0 3])"
    }
    if {$worst_setup eq ""} {
        continue
    }
    puts [format "FIGURE %s_%s_%s_setup_ns %.3f" $level $corner $group $worst_setup]
    puts [format "FIGURE %s_%s_%s_hold_ns %.3f" $level $corner $group $worst_hold]
    if {$worst_setup < 0 || $worst_hold < 0} {
        fail "$group misses its budget at $corner"
    }
}

if {$failures > 0} {
    puts "FAIL  $level $corner: $failures faults"
    exit 1
}
puts "pass  $level $corner: abstract, netlist and view agree, every budget met"
exit 0
