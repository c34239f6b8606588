# =====================================================================
# pulse_width.tcl   monitor gate pulse width error at one corner
# =====================================================================

source flow/top/settings.tcl
source scripts/signoff_layout.tcl

foreach name {CORNER OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set out    $::env(OUT)
set top_dir [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : $build_dir}]
set limit_ps 150.0
set gate_pin u_monitor/gate
file mkdir $out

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
set row [lsearch -exact $corners $corner]
if {$corner ni {slow fast} || $row < 0} {
    puts "FAIL  unknown corner: $corner"
    exit 1
}
lassign [lrange $corners $row+1 $row+3] cell_corner sram_corner view_corner

read_lef [require $tech_lef]
read_lef [require $cell_lef]
foreach lef $macro_lefs {
    read_lef [require $lef]
}
read_liberty [require $platform/lib/$cell_corner.lib]
read_liberty [require $kit/sg13g2_sram/lib/${map_master}_$sram_corner.lib]
read_liberty [require $view_dir/${lane_master}_$view_corner.lib]
read_liberty [require views/${monitor_master}_$view_corner.lib]

# ---------------------------------------------------------------------
# Layout and parasitics
# ---------------------------------------------------------------------
# The routed top is read with the parasitics that sign-off extracted at the
# corner, which must be newer than the routed top. PARASITICS=flow reads the
# flow's own extraction instead, for comparison. Until the top is routed, the
# placed top is timed on wire estimates and ideal clocks, and its figure says
# so.
set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "signoff"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/$design"}]
if {$source ni {signoff flow}} {
    puts "FAIL  unknown parasitics source: $source"
    exit 1
}
if {[file readable $top_dir/final.def]} {
    set stage routed
    set ::clock_tree_built 1
    read_def $top_dir/final.def
    read_sdc [require constraints/stompbox_fec_func.sdc]
    set_propagated_clock [all_clocks]
    if {$source eq "signoff"} {
        # The sign-off run must have read this very layout.
        set spef [require $signoff_dir/parasitics/${view_corner}.spef]
        if {[catch {signoff_layout_sum $signoff_dir $top_dir/final.def} message]} {
            puts "FAIL  $message"
            exit 1
        }
        set figure pulse_width_error_${corner}_ps
    } else {
        set spef $top_dir/final_$corner.spef
        if {![file readable $spef]} {
            set spef [require $top_dir/final.spef]
        }
        set figure pulse_width_error_flow_${corner}_ps
    }
    read_spef $spef
    puts "info  routed top, $source parasitics from $spef"
} else {
    set stage placed
    read_def [require $top_dir/placed.def]
    read_sdc [require constraints/stompbox_fec_func.sdc]
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set figure pulse_width_error_estimate_${corner}_ps
    puts "info  placed top, estimated parasitics: the figure is an estimate"
}

# ---------------------------------------------------------------------
# Launch path
# ---------------------------------------------------------------------
# Walked back from the pin through the driver with the latest arrival to
# the gate flop, the first cell with a clock pin.
proc arrivals {pin} {
    lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
    }
}

set gate [get_pins -quiet $gate_pin]
if {$gate eq ""} {
    puts "FAIL  no pin $gate_pin in $stage top"
    exit 1
}
set chain [list $gate]
set pin $gate
set launch ""
for {set depth 0} {$depth < 32 && $launch eq ""} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        break
    }
    set cell [get_cells -of_objects $driver]
    lappend chain $driver
    set clock_pin ""
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} {
            set clock_pin $candidate
        }
    }
    if {$clock_pin ne ""} {
        set launch $cell
        break
    }
    set pin ""
    set latest -1e9
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set arrival [lindex [arrivals $input] 0]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
            set pin $input
        }
    }
    if {$pin eq ""} {
        break
    }
    lappend chain $pin
}
if {$launch eq ""} {
    puts "FAIL  no launching flop found behind $gate_pin"
    exit 1
}

set report [open $out/pulse_width_$corner.rpt w]
puts $report [format "%-48s %-18s %9s %9s %9s %9s" pin cell "max rise" "max fall" "min rise" "min fall"]
foreach pin [lreverse $chain] {
    set cell [get_cells -of_objects $pin]
    set master [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]
    puts $report [format "%-48s %-18s %9.4f %9.4f %9.4f %9.4f" [get_full_name $pin] $master {*}[arrivals $pin]]
}
close $report
puts [exec cat $out/pulse_width_$corner.rpt]

# ---------------------------------------------------------------------
# Pulse width error
# ---------------------------------------------------------------------
# Both edges leave one flop on a rising clock edge, so the pulse is longer
# than N periods by the fall arrival less the rise arrival.
lassign [arrivals $gate] max_rise max_fall min_rise min_fall
foreach value [list $max_rise $max_fall $min_rise $min_fall] {
    if {![string is double -strict $value] || abs($value) > 1e3} {
        puts "FAIL  no arrival at $gate_pin ($value)"
        exit 1
    }
}
set late_ps  [expr {1000.0 * ($max_fall - $max_rise)}]
set early_ps [expr {1000.0 * ($min_fall - $min_rise)}]
set error_ps [expr {abs($late_ps) > abs($early_ps) ? $late_ps : $early_ps}]
puts [format "info  %s %s: launched by %s, slew %.0f ps at the pin, fall less rise %.1f ps late, %.1f ps early" \
    $stage $corner [get_full_name $launch] [expr {1000.0 * [get_property $gate slew_max]}] $late_ps $early_ps]
puts [format "FIGURE %s %.1f" $figure $error_ps]
if {abs($error_ps) > $limit_ps} {
    puts [format "FAIL  gate pulse width error %.1f ps at %s, more than %.0f ps" $error_ps $corner $limit_ps]
    exit 1
}
puts [format "pass  gate pulse width error within %.0f ps at %s" $limit_ps $corner]
exit 0
