# =====================================================================
# pin_table.tcl   top pins and placed macros of the layout
# =====================================================================

source flow/top/settings.tcl

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.def"}]

proc um {value} { format %.2f [ord::dbu_to_microns $value] }

if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $layout
} message]} {
    puts "FAIL  cannot read $layout: $message"
    exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [$die xMax]
set die_height [$die yMax]
puts "info  $layout: die [um $die_width] x [um $die_height] um, origin at ([um [$die xMin]], [um [$die yMin]])"

# ---------------------------------------------------------------------
# Interface of a port
# ---------------------------------------------------------------------
proc interface_of {name} {
    switch -regexp -matchvar match -- $name {
        {^dm_}            { return "demapper" }
        {^dec(\d)_}       { return "decoder [lindex $match 1]" }
        {^reg_}           { return "register" }
        {^(scan_|test_)}  { return "test" }
        {^(clk_|rst_)}    { return "clock, reset" }
        {^VDD_MON$}       { return "monitor supply" }
        {^(VDD|VSS)$}     { return "core supply" }
    }
    return ""
}

proc side_of {box} {
    global die_width die_height
    set distances [list \
        west  [$box xMin] \
        east  [expr {$die_width - [$box xMax]}] \
        south [$box yMin] \
        north [expr {$die_height - [$box yMax]}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set side $name
        }
    }
    return $side
}

# ---------------------------------------------------------------------
# Pins grouped by bus
# ---------------------------------------------------------------------
set groups [dict create]
set failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set interface [interface_of $name]
    if {$interface eq ""} {
        puts "FAIL  $name belongs to no interface"
        incr failures
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        puts "FAIL  $name has no pin shape"
        incr failures
        continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
    set boxes [concat {*}[lmap bpin $pins {$bpin getBoxes}]]

    # A supply strap across the die also carries a short pin shape at each
    # edge, which is left out where the strap is counted.
    set straps [lmap box $boxes {expr {[$box getDX] > $die_width / 2 ? $box : [continue]}}]
    if {[llength $straps]} {
        set boxes $straps
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set side [expr {$box in $straps ? "die" : [side_of $box]}]
        set along [expr {$side in {west east die} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set key [list $bus $side $layer]
        if {![dict exists $groups $key]} {
            dict set groups $key [dict create interface $interface bits {} low $along high $along shapes 0]
        }
        dict with groups $key {
            if {$bit ne ""} { lappend bits $bit }
            set low  [expr {min($low, $along)}]
            set high [expr {max($high, $along)}]
            incr shapes
        }
    }
}

# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------
set order {west north south east die}
set rows {}
dict for {key group} $groups {
    lassign $key bus side layer
    set bits [lsort -unique -integer [dict get $group bits]]
    set name [expr {[llength $bits] ? "``$bus\[[lindex $bits end]:[lindex $bits 0]\]``" : "``$bus``"}]
    set span [um [dict get $group low]]
    if {[dict get $group high] > [dict get $group low]} {
        append span " to [um [dict get $group high]]"
    }
    if {$side eq "die"} {
        set span "[dict get $group shapes] straps, y = $span"
    }
    lappend rows [list [lsearch -exact $order $side] [ord::dbu_to_microns [dict get $group low]] \
        $name $side $layer [dict get $group interface] $span]
}
set line "============================== ===== ========= ================ ======================"
puts $line
puts [format "%-30s %-5s %-9s %-16s %s" Pins Side Layer Interface "Position (um)"]
puts $line
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts [format "%-30s %-5s %-9s %-16s %s" {*}[lrange $row 2 end]]
}
puts $line

# ---------------------------------------------------------------------
# Placed macros
# ---------------------------------------------------------------------
set line "================================ ================================ ====== ======================================"
puts $line
puts [format "%-32s %-32s %-6s %s" Instance Master Orient "Box (um)"]
puts $line
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts [format "%-32s %-32s %-6s (%s, %s) to (%s, %s)" [$inst getName] [$master getName] [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $line
set core [$block getCoreArea]
puts "info  core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]])"

if {$failures} {
    exit 1
}
puts "pass  [llength [$block getBTerms]] ports in [llength $rows] rows"
