# =====================================================================
# spares.tcl   spare cells and revision tie cells of a level
# =====================================================================

if {![file exists $::env(DATABASE)]} {
    puts stderr "FAIL  spares: no database $::env(DATABASE)"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set failures {}
set lines [list "Spare cells of $level ($::env(DATABASE))"]

proc um {value} {
    format %.3f [ord::dbu_to_microns $value]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "open" : [$net getName]}
}

# A pin counts as connected when its net reaches another pin or a port.
# Synthesis can leave a named net on an output that it leaves unconnected.
proc connected {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Each table is a heading, a header row and its rows, with every column
# as wide as its longest entry. Columns of numbers are right-aligned.
proc add_table {heading header rows} {
    global lines
    set widths {}
    set numeric {}
    foreach title $header {
        lappend widths [string length $title]
        lappend numeric 1
    }
    foreach row $rows {
        set column 0
        foreach value $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $value])}]
            if {![string is double -strict $value]} {
                lset numeric $column 0
            }
            incr column
        }
    }
    lappend lines "" $heading
    foreach row [concat [list $header] $rows] {
        set fields {}
        foreach value $row width $widths right $numeric {
            lappend fields [format [expr {$right ? "%*s" : "%-*s"}] $width $value]
        }
        lappend lines [string trimright [join $fields "  "]]
    }
}

# DEF names of the orientations
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# ---------------------------------------------------------------------
# Spare instances
# ---------------------------------------------------------------------
# Every input of a spare is tied, clocked or on the scan chain, and the
# flops' outputs carry the chain. The gates' outputs are open until a
# metal change uses them, and a tie cell whose loads a change has taken
# keeps its net, so both are listed as found.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_([a-z]*)} [$inst getName] -> group kind]} {
        lappend spares [list $group [$inst getName] $kind $inst]
    }
}
if {$spares eq {}} {
    lappend failures "no spare instance (spare_g*) in the database"
}

set rows {}
set groups [dict create]
set kinds [dict create]
foreach spare [lsort -dictionary -index 1 $spares] {
    lassign $spare group name kind inst
    set master [$inst getMaster]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$mterm getName]
        set net [net_name $iterm]
        if {![connected $iterm] && ([$mterm getIoType] eq "INPUT" || $kind eq "flop")} {
            lappend failures "$name pin $pin is not connected ($net)"
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs $pin=$net
        } else {
            lappend outputs $pin=$net
        }
    }
    # A metal change marks each spare that it uses with the function it
    # serves. A gate is in use when its output drives a pin, and a flop when
    # its D input has left the tie cells, and each must carry its mark.
    set property [odb::dbStringProperty_find $inst eco_function]
    set function [expr {$property eq "NULL" ? "" : [$property getValue]}]
    set in_use 0
    if {$kind eq "flop"} {
        set data [$inst findITerm D]
        set in_use [expr {[$data getNet] ne "NULL" && ![regexp {^spare_g\d+_(low|high)\d+$} [[$data getNet] getName]]}]
    } elseif {$kind ne "tie"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [connected $iterm]} {
                set in_use 1
            }
        }
    }
    if {$in_use && $function eq ""} {
        lappend failures "$name is connected as in use but carries no function"
    } elseif {!$in_use && $function ne ""} {
        lappend failures "$name is marked for '$function' but is not connected as in use"
    }
    # A tie cell whose every load a change has taken stays in place.
    if {$kind eq "tie"} {
        set use [expr {[connected [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] ? "tie" : "tie, no load"}]
    } else {
        set use [expr {$in_use ? $function : "free"}]
    }

    lassign [$inst getLocation] x y
    lappend rows [list $group $name [$master getName] [um $x] [um $y] \
        [dict get $orients [$inst getOrient]] $use [join [concat [lsort $inputs] [lsort $outputs]]]]
    if {$kind ne "tie"} {
        dict lappend kinds $group [list $kind $in_use]
    }

    set box [$inst getBBox]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![dict exists $groups $group]} {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 0.0]
    }
    lassign [dict get $groups $group] x0 y0 x1 y1 cells group_area
    dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] \
        [incr cells] [expr {$group_area + $area}]]
}
add_table "Spare instances" {group instance cell x_um y_um orient use pins} $rows

# ---------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------
set rows {}
set total_cells 0
set total_area 0.0
dict for {group summary} $groups {
    lassign $summary x0 y0 x1 y1 cells area
    lappend rows [list $group [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] $cells [format %.2f $area]]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
add_table "Spare groups (centre of the cells' bounding box)" {group centre_x_um centre_y_um cells area_um2} $rows

# Cells in use and left in each group, tie cells aside
set rows {}
set total_used 0
dict for {group entries} $kinds {
    set used 0
    set left [dict create]
    foreach entry $entries {
        lassign $entry kind in_use
        if {$in_use} {
            incr used
        } else {
            dict incr left $kind
        }
    }
    incr total_used $used
    set free [join [lmap {kind count} $left {string cat $kind " " $count}] ", "]
    lappend rows [list $group $used [expr {[llength $entries] - $used}] [expr {$free eq "" ? "none" : $free}]]
}
add_table "Spare use by group (tie cells aside)" {group used left left_by_kind} $rows
add_table "Spare totals" {groups cells area_um2} \
    [list [list [dict size $groups] $total_cells [format %.2f $total_area]]]

# ---------------------------------------------------------------------
# Revision byte
# ---------------------------------------------------------------------
# Each bit's net stands on exactly one cell of its pair. The byte is read
# from where the nets stand and is compared with no value, because a metal
# revision changes it.
if {$level eq "stompbox_fec"} {
    set prefix u_registers.u_revision.u_bit
    set rows {}
    set byte 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set row [list $bit]
        set found 0
        set holders {}
        foreach side {high low} master {sg13g2_tiehi sg13g2_tielo} output {L_HI L_LO} {
            set name $prefix${bit}_$side
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
                lappend failures "revision bit $bit has no $master instance $name"
                lappend row - - -
                continue
            }
            lassign [$inst getLocation] x y
            lappend row $name [um $x] [um $y]
            incr found
            set iterm [$inst findITerm $output]
            if {[connected $iterm]} {
                lappend holders $side $iterm
            }
        }
        if {[llength $holders] != 2} {
            if {$found == 2} {
                lappend failures "revision bit $bit has its net on [expr {$holders eq {} ? "neither" : "both"}] of its tie cells"
            }
            lappend rows [concat $row - - - -]
            continue
        }
        lassign $holders side driver
        set net [$driver getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [$bterm getName]
        }
        set value [expr {$side eq "high"}]
        set byte [expr {$byte | ($value << $bit)}]
        lappend rows [concat $row [list $side [$net getName] [join [lsort $loads] ,] $value]]
    }
    add_table "Revision pairs" \
        {bit high_instance high_x_um high_y_um low_instance low_x_um low_y_um net_on net loads value} $rows
    add_table "Revision byte" {hex binary} \
        [list [list [format 0x%02X $byte] [format %08b $byte]]]
}

# ---------------------------------------------------------------------
# View
# ---------------------------------------------------------------------
# The view is written only when every check holds, so that make does not
# take a failed view as up to date.
if {$failures ne {}} {
    foreach failure $failures {
        puts stderr "FAIL  spares of $level: $failure"
    }
    exit 1
}
set channel [open $::env(SPARES) w]
puts $channel [join $lines \n]
close $channel
puts "spares: $level has $total_cells spare instances in [dict size $groups] groups, $total_used in use"
