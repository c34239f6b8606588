# =====================================================================
# monitor_views.tcl   monitor abstract sides and Liberty arcs
# =====================================================================

set edges_log [lindex $argv 0]
set lef       $::env(MONITOR_LEF)
set liberty   $::env(MONITOR_LIBERTY)
set failures  0

proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ---------------------------------------------------------------------
# Abstract: signal pins on the west edge
# ---------------------------------------------------------------------
set pin ""
set use ""
set signal_pins 0
foreach line [split [read_file $lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use ""
    } elseif {[regexp {^\s*USE\s+(\w+)} $line -> use]} {
    } elseif {[regexp {^\s*OBS\y} $line]} {
        set pin ""
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        incr signal_pins
        if {$x0 > 0.0} {
            fail "monitor pin $pin starts at x = $x0, not on the west edge"
        }
    }
}
puts "info  $signal_pins signal pin shapes in $lef"
if {$signal_pins != 19} {
    fail "$lef has $signal_pins signal pin shapes, the monitor has 19 signal pins"
}

# ---------------------------------------------------------------------
# Liberty arcs
# ---------------------------------------------------------------------
# Each timing group gives its output, related input, sense and the output
# edges it has tables for. An arc covers an edge of the model when the
# input and output edges agree with the sense.
set arcs {}
set output ""
set related ""
foreach line [split [read_file $liberty] \n] {
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set output $name
    } elseif {[regexp {related_pin\s*:\s*"?(\w+)"?} $line -> related]} {
    } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
    } elseif {[regexp {cell_(rise|fall)\s*\(} $line -> edge]} {
        lappend arcs [list $related $output $sense $edge]
    }
}

proc covered {arcs input input_edge output output_edge} {
    foreach arc $arcs {
        lassign $arc related arc_output sense edge
        if {$related ne $input || $arc_output ne $output || $edge ne $output_edge} {
            continue
        }
        if {$sense eq "non_unate"
            || ($sense eq "positive_unate" && $input_edge eq $output_edge)
            || ($sense eq "negative_unate" && $input_edge ne $output_edge)} {
            return 1
        }
    }
    return 0
}

# edges of the model
set seen {}
set finished 0
foreach line [split [read_file $edges_log] \n] {
    if {[regexp {^EDGE (\w+) (rise|fall) (\w+) (rise|fall)$} $line -> input input_edge output output_edge]} {
        dict incr seen "$input $input_edge $output $output_edge"
    } elseif {$line eq "DONE"} {
        set finished 1
    }
}
if {!$finished} {
    fail "the model's simulation did not finish ($edges_log)"
}
if {[dict size $seen] == 0} {
    fail "the model's simulation gave no edges ($edges_log)"
}

set used {}
dict for {edge count} $seen {
    lassign $edge input input_edge output output_edge
    if {[covered $arcs $input $input_edge $output $output_edge]} {
        puts "pass  model $input $input_edge -> $output $output_edge ($count times) has an arc"
        lappend used "$input $output $output_edge"
    } else {
        fail "model $input $input_edge -> $output $output_edge ($count times) has no arc in $liberty"
    }
}

# arcs that the model never takes add pessimism only
foreach arc $arcs {
    lassign $arc related output sense edge
    if {"$related $output $edge" ni $used} {
        puts "info  arc $related -> $output $edge ($sense) is not taken by the model"
    }
}

# ---------------------------------------------------------------------
# Supply current on VDD_MON
# ---------------------------------------------------------------------
# The monitor draws the specification's 0.4 mA from VDD_MON at every
# corner, given as static power at the view's voltage.
set monitor_current_ma 0.4
set current_tolerance  0.01
set power_units {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1}
set liberty_text [read_file $liberty]
if {![regexp {leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW|W)"?} $liberty_text -> power_unit]} {
    fail "$liberty gives no leakage_power_unit that this check reads"
} elseif {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty_text -> volts]} {
    fail "$liberty gives no nom_voltage"
} elseif {![regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $liberty_text -> leakage]} {
    fail "$liberty gives no cell_leakage_power"
} else {
    set current_ma [expr {$leakage * [dict get $power_units $power_unit] / $volts * 1e3}]
    if {abs($current_ma - $monitor_current_ma) > $current_tolerance * $monitor_current_ma} {
        fail [format "VDD_MON draws %.6g mA at %.2f V in %s, not %.1f mA within %.0f%%" \
            $current_ma $volts $liberty $monitor_current_ma [expr {100 * $current_tolerance}]]
    } else {
        puts [format "pass  VDD_MON draws %.4f mA at %.2f V" $current_ma $volts]
    }
}

if {$failures > 0} {
    puts "FAIL  monitor views: $failures faults"
    exit 1
}
puts "pass  monitor views: pins on the west edge, every edge of the model has an arc, VDD_MON current as specified"
