# =====================================================================
# place_pins.tcl   top pins by interface and edge
# =====================================================================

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
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[regexp $pattern $name]} {
            lappend names $name
        }
    }
    bus_order $names
}

proc place_row {names edge start pitch layer} {
    global die_width die_height pin_width pin_depth
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
            west  { set location [list 0 $position] }
        }
        set size [expr {$edge eq "west" ? [list $pin_depth $pin_width] : [list $pin_width $pin_depth]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

set placed_pins 0

# ---------------------------------------------------------------------
# Decoder ports: north edge, straight above each lane's own pin
# ---------------------------------------------------------------------
set lane_index 0
foreach inst $lanes {
    set lane_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    foreach mterm [[$inst getMaster] getMTerms] {
        set lane_pin [$mterm getName]
        if {![regexp {^dec_(.*)$} $lane_pin -> suffix]} {
            continue
        }
        set box [$mterm getBBox]
        set x [expr {$lane_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_row [list "dec${lane_index}_$suffix"] north $x 0 $pin_layer_vertical
        incr placed_pins
    }
    incr lane_index
}

# ---------------------------------------------------------------------
# Demapper port: west edge, in the band above the map banks
# ---------------------------------------------------------------------
set demapper [concat \
    [ports_matching $block {^dm_(valid|ready)$}] \
    [ports_matching $block {^dm_side\[}] \
    [ports_matching $block {^dm_llr\[}]]
set band_north [expr {[ord::dbu_to_microns [$core yMin]] + $band_height}]
set free_height [expr {$band_north - $bank_north}]
set band_pitch [expr {min($pin_pitch, floor($free_height / [llength $demapper] / 0.42) * 0.42)}]
set span [expr {([llength $demapper] - 1) * $band_pitch}]
set y [expr {round(($bank_north + $band_north - $span) / 2 / 0.42) * 0.42}]
place_row $demapper west $y $band_pitch $pin_layer_horizontal
incr placed_pins [llength $demapper]

# ---------------------------------------------------------------------
# Clock, reset and test: south edge, clk_core at the die middle
# ---------------------------------------------------------------------
set scan_pairs {}
for {set chain 0} {$chain < [llength [ports_matching $block {^scan_in\[}]]} {incr chain} {
    lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set control [concat rst_core_n clk_core clk_reg rst_reg_n scan_en test_mode $scan_pairs]
set x [expr {round(($die_middle - $pin_pitch) / 0.48) * 0.48}]
set control_east [place_row $control south $x $pin_pitch $pin_layer_vertical]
incr placed_pins [llength $control]

# ---------------------------------------------------------------------
# Register port: south edge, between the map banks and the clock pins
# ---------------------------------------------------------------------
# The bridge writes the map banks, so its pins stand just east of them.
set register [concat \
    [ports_matching $block {^reg_(req|we|ack)$}] \
    [ports_matching $block {^reg_addr\[}] \
    [ports_matching $block {^reg_wdata\[}] \
    [ports_matching $block {^reg_rdata\[}]]
set control_west [expr {round(($die_middle - $pin_pitch) / 0.48) * 0.48}]
set span [expr {([llength $register] - 1) * $pin_pitch}]
if {$bank_east + $span > $control_west} {
    error "register pins need $span um between $bank_east and $control_west"
}
set x [expr {round(($bank_east + $control_west - $span) / 2 / 0.48) * 0.48}]
place_row $register south $x $pin_pitch $pin_layer_vertical
incr placed_pins [llength $register]

set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
if {$placed_pins != $signal_ports} {
    error "pin groups hold $placed_pins of $signal_ports ports"
}
