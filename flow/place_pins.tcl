# =====================================================================
# place_pins.tcl   lane pins over the logic column
# =====================================================================

# Pins sit over the logic column, west of the banks: the dispatcher bus,
# clock, reset and test on the south edge, the decoder port on the north.
proc bus_order {names} {
    lsort -command {apply {{a b} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a bit_a
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
    }}} $names
}

proc ports_matching {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp $pattern $name]} {
            lappend names $name
        }
    }
    bus_order $names
}

set south [concat \
    [ports_matching $block {^in_desc\[}] \
    [ports_matching $block {^in_scale\[}] \
    [ports_matching $block {^in_(first|last|valid|credit)$}] \
    [ports_matching $block {^(clk_core|rst_core_n|test_mode|scan_en)$}] \
    [ports_matching $block {^scan_(in|out)\[}] \
    [ports_matching $block {^in_data\[}]]
set north [concat \
    [ports_matching $block {^dec_(valid|last|ready)$}] \
    [ports_matching $block {^dec_desc\[}] \
    [ports_matching $block {^dec_data\[}]]

set placed [expr {[llength $south] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
    error "pin groups hold $placed of [llength [$block getBTerms]] ports"
}

set die [$block getDieArea]
set logic_west [ord::dbu_to_microns [$core xMin]]
set logic_east [expr {$logic_west + $logic_width}]

# The pitch narrows to fit the logic column, down to two Metal4 tracks.
foreach {edge names} [list south $south north $north] {
    set fit [expr {floor($logic_width / ([llength $names] - 1) / 0.48) * 0.48}]
    set pitch [expr {min($pin_pitch, $fit)}]
    if {$pitch < 0.96} {
        error "$edge pins need [expr {0.96 * [llength $names]}] um, the logic column has $logic_width um"
    }
    set span [expr {([llength $names] - 1) * $pitch}]
    set x [expr {round(($logic_west + $logic_east - $span) / 2 / 0.48) * 0.48}]
    set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] : [ord::dbu_to_microns [$die yMax]]}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
            -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
