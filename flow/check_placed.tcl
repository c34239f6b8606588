# =====================================================================
# check_placed.tcl   placed lane constraints, macros and supplies
# =====================================================================

source flow/settings.tcl
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/global.def"}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_file}]
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL  $text"
}

proc pass {text} {
    puts "pass  $text"
}

# Up to ten listed items of a finding
proc show {items} {
    foreach item [lrange $items 0 9] {
        puts "        $item"
    }
    if {[llength $items] > 10} {
        puts "        ... [expr {[llength $items] - 10}] more"
    }
}

# A layout that cannot be read fails the check.
if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
    read_def $layout
} message]} {
    puts "FAIL  cannot read $layout: $message"
    exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL  $layout holds no placed design"
    exit 1
}

# ---------------------------------------------------------------------
# Constraint queries
# ---------------------------------------------------------------------
# Every warning raised while the SDC is read counts as a finding, because an
# object query that matches nothing only warns and drops its constraint.
set sdc_read [expr {![catch {tee -variable messages -quiet [list read_sdc $sdc]} message]}]
if {!$sdc_read} {
    fail "cannot read $sdc: $message"
} else {
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
    if {[llength $warnings]} {
        fail "[llength $warnings] warnings while reading $sdc"
        show $warnings
    } else {
        pass "every query in $sdc matched"
    }
}

# ---------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------
proc listed {report} {
    set items {}
    foreach line [split $report \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> item]} {
            lappend items $item
        }
    }
    return $items
}

if {$sdc_read} {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set headings [regexp -all -inline -line {^Warning: .*$} $report]
    if {[llength $headings]} {
        foreach heading $headings {
            fail [string range $heading 9 end]
        }
        show [listed $report]
    } else {
        pass "every endpoint constrained, every register clocked, no loops"
    }

    # A port without an input or output delay passes only where another
    # constraint, such as the reset's maximum delay, still times its paths.
    sta::with_output_to_variable report {check_setup -verbose -no_input_delay -no_output_delay}
    set untimed {}
    foreach name [listed $report] {
        set port [get_ports $name]
        set side [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
        sta::with_output_to_variable paths [list report_checks $side $port -format end]
        if {[string match "*No paths found*" $paths]} {
            lappend untimed $name
        }
    }
    if {[llength $untimed]} {
        fail "[llength $untimed] ports with no delay and no other timed path"
        show $untimed
    } else {
        pass "every signal port timed"
    }
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
proc overlaps {first second} {
    expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}
}

# Orientations that a macro's LEF symmetry allows
proc orientation_allowed {master orient} {
    set x   [$master getSymmetryX]
    set y   [$master getSymmetryY]
    set r90 [$master getSymmetryR90]
    switch -- $orient {
        R0     { return 1 }
        MX     { return $x }
        MY     { return $y }
        R180   { return [expr {$x && $y}] }
        R90    { return $r90 }
        MXR90  { return [expr {$r90 && $x}] }
        MYR90  { return [expr {$r90 && $y}] }
        R270   { return [expr {$r90 && $x && $y}] }
    }
    return 0
}

# A DEF keeps no core area, and OpenROAD takes the rows' extent instead, which
# stops west of the bank halo. The core is therefore the die less the
# floorplan's margins.
set die         [$block getDieArea]
set margin_x    [ord::microns_to_dbu $core_margin_x]
set margin_y    [ord::microns_to_dbu $core_margin_y]
set core_west   [expr {[$die xMin] + $margin_x}]
set core_south  [expr {[$die yMin] + $margin_y}]
set core_east   [expr {[$die xMax] - $margin_x}]
set core_north  [expr {[$die yMax] - $margin_y}]
set grid        [$tech getManufacturingGrid]
set macros      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal     0
if {![llength $macros]} {
    fail "no macros in $layout"
    incr illegal
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        fail "$name is not placed"
        incr illegal
    }
    if {[$box xMin] < $core_west || [$box yMin] < $core_south ||
        [$box xMax] > $core_east || [$box yMax] > $core_north} {
        fail "$name lies outside the core"
        incr illegal
    }
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
        incr illegal
    }
    if {![orientation_allowed [$inst getMaster] [$inst getOrient]]} {
        fail "$name is placed [$inst getOrient], which its symmetry does not allow"
        incr illegal
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first  [lindex $macros $i]
        set second [lindex $macros $j]
        if {[overlaps [$first getBBox] [$second getBBox]]} {
            fail "[$first getName] overlaps [$second getName]"
            incr illegal
        }
    }
}
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach macro $macros {
        if {[overlaps [$inst getBBox] [$macro getBBox]]} {
            lappend covered "[$inst getName] on [$macro getName]"
        }
    }
}
if {[llength $covered]} {
    fail "[llength $covered] cells overlap a macro"
    show $covered
    incr illegal
}
if {!$illegal} {
    pass "[llength $macros] macros placed inside the core, on grid, apart and uncovered"
}

# ---------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------
set open_pins {}
set crossed_pins {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $type} {
            lappend crossed_pins "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
if {!$supply_pins} {
    fail "no instance has a supply pin"
}
if {[llength $open_pins]} {
    fail "[llength $open_pins] of $supply_pins supply pins unconnected"
    show $open_pins
}
if {[llength $crossed_pins]} {
    fail "[llength $crossed_pins] supply pins on a net of the other kind"
    show $crossed_pins
}
if {$supply_pins && ![llength $open_pins] && ![llength $crossed_pins]} {
    pass "all $supply_pins supply pins connected"
}

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no $supply net"
    } elseif {![llength [$net getBTerms]] || ![llength [$net getSWires]]} {
        fail "$supply has no pin or no grid"
    } else {
        pass "$supply has its pin and grid"
    }
}

# ---------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------
if {[info exists ::env(CHECK_NETLIST)]} {
    file mkdir [file dirname $::env(CHECK_NETLIST)]
    write_verilog $::env(CHECK_NETLIST)
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {$failures} {
    puts "placed check: $failures failures in $layout with $sdc"
    exit 1
}
puts "placed check: passed on $layout with $sdc"
exit 0
