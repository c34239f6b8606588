# =====================================================================
# eco_top.tcl   decoder stall counters on the routed top
# =====================================================================

set stage_input   $::env(ECO_START)
set stage_corners {slow fast}
set stage_scenes  1
set flow_level    top
source flow/load.tcl
source flow/top/clock_report.tcl

set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
source $eco_dir/cones.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]

set fanout_limit        8
set clock_reach         60.0
set tree_reach          150.0
set gate_tap_reach      400.0
# Hold is repaired first on placement estimates and then once more on the
# extracted routed top, where a smaller margin suffices.
set routed_hold_margin  0.02
set eco_buffer          sg13g2_buf_4
set eco_clock_buffer    sg13g2_buf_8
set anchor_iterations   40

proc um {value} {
    ord::microns_to_dbu $value
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [master_of $inst]
}

set report [open $report_dir/eco.rpt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

# ---------------------------------------------------------------------
# Start database
# ---------------------------------------------------------------------
# Fill comes out now and goes back after routing. Every other cell of the
# release is held where it stands and kept from repair.
set start_insts [dict create]
set start_dont_touch {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [$inst getLocation] [master_of $inst]]
    if {[$inst isDoNotTouch]} {
        lappend start_dont_touch $inst
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
remove_fillers
set held_insts [$block getInsts]
note "start: [dict size $start_insts] cells, [llength $held_insts] after fill removal"

estimate_parasitics -placement
set_global_routing_layer_adjustment Metal2    $route_adjust_metal2
set_global_routing_layer_adjustment Metal3    $route_adjust_metal3
set_global_routing_layer_adjustment Metal4    $route_adjust_upper
set_global_routing_layer_adjustment Metal5    $route_adjust_upper
set_global_routing_layer_adjustment TopMetal1 $route_adjust_upper
global_route -start_incremental

# ---------------------------------------------------------------------
# Cone inputs in the routed database
# ---------------------------------------------------------------------
# A register output or macro pin is found by its instance. A port's cone
# input is taken behind its input buffer, so that the port keeps a single
# load. The reset joins its tree after placement.
set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

proc boundary_net {source} {
    global block
    lassign $source kind name pin
    switch $kind {
        register -
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "cone input: no instance $name in the routed top"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {/ _ . _ [ _ ] _ \$ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "cone input: no port $name in the routed top"
            }
            set net [$bterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[[lindex $loads 0] getInst] findITerm X]
                set net [$net getNet]
            }
            return $net
        }
        global {
            return ""
        }
    }
    error "cone input: unknown kind $kind"
}

# ---------------------------------------------------------------------
# Cells of the cones
# ---------------------------------------------------------------------
# Registers and clock gates keep the patched netlist's names, so that the
# equivalence checks pair them. Logic cells and nets are named afresh.
set net_map [dict create]
set late_pins {}
dict for {net source} [dict create {*}$eco_boundary] {
    set mapped [boundary_net $source]
    if {$mapped eq ""} {
        dict set net_map $net [list late [lindex $source 1]]
    } else {
        dict set net_map $net [list net $mapped]
    }
}

set new_insts {}
set new_nets {}
set logic_index 0
proc new_net {name} {
    global block new_nets net_map
    if {[dict exists $net_map $name]} {
        return [dict get $net_map $name]
    }
    set net [odb::dbNet_create $block "eco_net_[llength $new_nets]"]
    lappend new_nets $net
    dict set net_map $name [list net $net]
    return [list net $net]
}

set register_names [concat $eco_new_registers]
foreach cell $eco_cells {
    lassign $cell name master_name connections
    # new flops are placed as their scan twins from the start
    if {[dict exists $scan_twins $master_name]} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    if {$name in $register_names} {
        set inst_name $name
    } else {
        set inst_name "eco_cell_$logic_index"
        incr logic_index
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend new_insts $inst
    foreach {pin net} $connections {
        lassign [new_net $net] kind target
        set iterm [$inst findITerm $pin]
        if {$kind eq "late"} {
            lappend late_pins [list $iterm $target]
            continue
        }
        if {[$target isDoNotTouch]} {
            # The decoder port nets are held since the clock tree stage.
            # Each takes one gate input here and is held again.
            $target setDoNotTouch 0
            $iterm connect $target
            $target setDoNotTouch 1
        } else {
            $iterm connect $target
        }
        touch $target
    }
}
foreach entry $eco_globals {
    lassign $entry name pin class
    lappend late_pins [list [[$block findInst $name] findITerm $pin] $class]
}
note "cones: [llength $new_insts] cells, [llength $new_nets] nets, [llength $late_pins] pins joined after placement"

# ---------------------------------------------------------------------
# Changed registers
# ---------------------------------------------------------------------
# Each data pin of a changed register leaves its old net for the new cone.
# Logic of the release that then drives nothing is removed.
set orphaned {}
foreach entry $eco_changed_pins {
    lassign $entry name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "changed register $name is not in the routed top"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    lassign [new_net $net] kind target
    if {$kind ne "net"} {
        error "changed register $name/$pin would join a global net"
    }
    if {$old_net ne "NULL" && [$old_net getId] != [$target getId]} {
        $iterm disconnect
        lappend orphaned [$old_net getName]
        touch $old_net
    }
    $iterm connect $target
    touch $target
}

set removed {}
while {[llength $orphaned]} {
    set net [$block findNet [lindex $orphaned 0]]
    set orphaned [lrange $orphaned 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
        continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && ([llength [loads_of [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend orphaned [$input_net getName]
            touch $input_net
        }
    }
    lappend removed [$inst getName]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            dict unset touched_nets [$output getName]
            odb::dbNet_destroy $output
        }
    }
}
note "removed: [llength $removed] cells of the changed registers' old cones"
set held_insts [lmap inst [$block getInsts] {expr {[dict exists $start_insts [$inst getName]] ? $inst : [continue]}}]
set channel [open $report_dir/removed_cells.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# ---------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------
set scan_flops {}
foreach inst $new_insts {
    if {[master_of $inst] in [dict values $scan_twins]} {
        lappend scan_flops $inst
        lappend late_pins [list [$inst findITerm SCE] scan_enable]
    }
}
note "scan flops: [llength $scan_flops]"

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# A cell whose inputs all come from the release (the stall gates at the
# decoder ports) starts at the mean of those drivers. Every other new cell
# starts at the changed registers and moves to the mean of the pins it
# shares with nets of at most 16 pins, which keeps it off the long stall
# nets and the trees.
proc pin_xy {iterm} {
    global position
    set inst [$iterm getInst]
    if {[dict exists $position [$inst getName]]} {
        return [dict get $position [$inst getName]]
    }
    return [location_of $iterm]
}

set anchor_x 0
set anchor_y 0
set anchors 0
foreach entry $eco_changed_pins {
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchors
}
set anchor [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
note "band anchor: [format {%.1f %.1f} {*}[lmap value $anchor {ord::dbu_to_microns $value}]] um"

set new_names [lmap inst $new_insts {$inst getName}]
set position [dict create]
set port_cells {}
foreach inst $new_insts {
    set xs {}
    set ys {}
    set all_release 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || [[$driver getInst] getName] in $new_names} {
            set all_release 0
            continue
        }
        lassign [location_of $driver] x y
        lappend xs $x
        lappend ys $y
    }
    if {$all_release && [llength $xs]} {
        dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend port_cells $inst
    } else {
        dict set position [$inst getName] $anchor
    }
}
note "cells placed at their drivers: [llength $port_cells]"

for {set round 0} {$round < $anchor_iterations} {incr round} {
    foreach inst $new_insts {
        if {$inst in $port_cells} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst || [[$other getInst] getName] in [lmap cell $port_cells {$cell getName}]} {
                    continue
                }
                lassign [pin_xy $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# The release's cells stay locked for the rest of the ECO, so that no
# legalization (of new cells, repair buffers or antenna diodes) moves them.
foreach inst $held_insts {
    set held_status([$inst getName]) [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
    }
}

proc place_new_cells {} {
    detailed_placement -max_displacement {600 300}
}

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
place_new_cells

# ---------------------------------------------------------------------
# Trees: clock, reset and scan enable
# ---------------------------------------------------------------------
# Each new pin joins the nearest net of its tree that drives fewer than 8
# loads. Pins too far from any such net get a new buffer, which hangs on
# the nearest tree net with room.
# Trees are walked through buffers and inverters. Only nets of the same
# polarity as the reference take new loads.
proc is_inverter {inst} {
    regexp {^sg13g2_inv_} [master_of $inst]
}

proc tree_nets {root polarity} {
    set nets {}
    set parity [dict create [$root getName] 0]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set level [dict get $parity [$net getName]]
        if {$level == $polarity} {
            lappend nets $net
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                set next $level
            } elseif {[is_inverter $inst]} {
                set output [[$inst findITerm Y] getNet]
                set next [expr {1 - $level}]
            } else {
                continue
            }
            if {$output ne "NULL" && ![dict exists $parity [$output getName]]} {
                dict set parity [$output getName] $next
                lappend queue $output
            }
        }
    }
    return $nets
}

# root of the tree that holds a net, and the net's polarity from it
proc tree_root {net} {
    set polarity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net $polarity]
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
            set polarity [expr {1 - $polarity}]
        } else {
            return [list $net $polarity]
        }
    }
    error "tree_root: no root within 64 cells of [$net getName]"
}

proc net_xy {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [location_of $driver]
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

set buffer_index 0
proc join_tree {class pins nets reach leaves_only buffer_master} {
    global fanout_limit buffer_index block db new_insts
    set candidates {}
    foreach net $nets {
        set loads [loads_of $net]
        # ports keep their single buffer, and nets into macros (the banks'
        # early clock, the lanes' clock pins) take no new load
        if {[llength [$net getBTerms]]} {
            continue
        }
        if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} {
            continue
        }
        set spare [expr {$fanout_limit - [llength $loads]}]
        set leaf [expr {[llength [lmap iterm $loads {expr {[is_buffer [$iterm getInst]] ? [continue] : $iterm}}]] > 0}]
        lappend candidates [list $net $spare $leaf [net_xy $net]]
    }
    set joined 0
    set far {}
    foreach iterm $pins {
        set xy [location_of $iterm]
        set best -1
        set best_distance 0
        set index 0
        foreach candidate $candidates {
            lassign $candidate net spare leaf net_xy
            if {$spare > 0 && (!$leaves_only || $leaf)} {
                set d [distance $xy $net_xy]
                if {$d <= [um $reach] && ($best < 0 || $d < $best_distance)} {
                    set best $index
                    set best_distance $d
                }
            }
            incr index
        }
        if {$best < 0} {
            lappend far $iterm
            continue
        }
        lassign [lindex $candidates $best] net spare leaf net_xy
        $iterm connect $net
        touch $net
        lset candidates $best 1 [expr {$spare - 1}]
        incr joined
    }

    # new buffers for the rest, eight loads each, in order along x
    set far [lsort -command {apply {{a b} {expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]}}}} $far]
    set added 0
    for {set first 0} {$first < [llength $far]} {incr first $fanout_limit} {
        set group [lrange $far $first [expr {$first + $fanout_limit - 1}]]
        set xs [lmap iterm $group {lindex [location_of $iterm] 0}]
        set ys [lmap iterm $group {lindex [location_of $iterm] 1}]
        set xy [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set best -1
        set index 0
        foreach candidate $candidates {
            lassign $candidate net spare leaf net_xy
            if {$spare > 0 && ($best < 0 || [distance $xy $net_xy] < $best_distance)} {
                set best $index
                set best_distance [distance $xy $net_xy]
            }
            incr index
        }
        if {$best < 0} {
            error "$class tree has no net with room for a new buffer"
        }
        lassign [lindex $candidates $best] parent spare leaf net_xy
        lset candidates $best 1 [expr {$spare - 1}]
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "eco_${class}_buffer_$buffer_index"]
        set output [odb::dbNet_create $block "eco_${class}_net_$buffer_index"]
        incr buffer_index
        lappend new_insts $buffer
        $buffer setLocation [expr {int([lindex $xy 0])}] [expr {int([lindex $xy 1])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $output
        touch $parent
        if {$class eq "clock"} {
            $output setSigType CLOCK
        }
        foreach iterm $group {
            $iterm connect $output
        }
        incr added
    }
    note [format "%-12s %4d pins joined existing nets, %3d new buffers for %3d pins" $class $joined $added [llength $far]]
}

# tree roots, found from cells of the release
set clock_root [[$block findBTerm clk_core] getNet]
set scan_enable_root [[$block findBTerm scan_en] getNet]
set reset_reference [$block findInst [lindex $eco_changed_pins 0 0]]
lassign [tree_root [[$reset_reference findITerm RESET_B] getNet]] reset_root reset_polarity

# gated clocks: each new clock gate drives new buffers of eight flops,
# grouped by halving the flops' bounding box along its longer side
proc split_groups {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap iterm $pins {lindex [location_of $iterm] 0}]
    set ys [lmap iterm $pins {lindex [location_of $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {expr {[lindex [location_of $a] $axis] - [lindex [location_of $b] $axis]}}} $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

set clock_gates {}
foreach inst $new_insts {
    if {[$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    lappend clock_gates $inst
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set flops [loads_of $gated]
    foreach iterm $flops {
        $iterm disconnect
    }
    foreach group [split_groups $flops $fanout_limit] {
        set xs [lmap iterm $group {lindex [location_of $iterm] 0}]
        set ys [lmap iterm $group {lindex [location_of $iterm] 1}]
        set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] "eco_clock_buffer_$buffer_index"]
        set output [odb::dbNet_create $block "eco_clock_net_$buffer_index"]
        incr buffer_index
        lappend new_insts $buffer
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $output
        $output setSigType CLOCK
        foreach iterm $group {
            $iterm connect $output
        }
    }
    note [format "clock gate %s drives %d buffers" [$inst getName] [llength [loads_of $gated]]]
}

set pins_by_class [dict create clock {} reset {} scan_enable {}]
foreach entry $late_pins {
    lassign $entry iterm class
    dict lappend pins_by_class $class $iterm
}
join_tree clock [dict get $pins_by_class clock] [tree_nets $clock_root 0] $clock_reach 1 $eco_clock_buffer
join_tree reset [dict get $pins_by_class reset] [tree_nets $reset_root $reset_polarity] $tree_reach 0 $eco_buffer
join_tree scan_enable [dict get $pins_by_class scan_enable] [tree_nets $scan_enable_root 0] $tree_reach 0 $eco_buffer
place_new_cells

# ---------------------------------------------------------------------
# Clock gates' tap
# ---------------------------------------------------------------------
# A gate and its buffers delay the counters' clock, so each gate moves up
# the tree to the net whose arrival brings its flops nearest the mean
# arrival of the register block's flops, which sets the port skew.
estimate_parasitics -placement
proc pin_arrival {inst pin} {
    set found [get_pins -quiet -of_objects [get_cells [list [$inst getName]]] -filter "lib_pin_name == $pin"]
    if {[llength $found] != 1} {
        error "no pin $pin on [$inst getName]"
    }
    get_property $found arrival_max_rise
}

set arrivals {}
foreach inst $held_insts {
    if {[string match "u_registers.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"
        && [$inst findITerm GCLK] eq "NULL"} {
        set arrival [pin_arrival $inst CLK]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
}
if {![llength $arrivals]} {
    error "no clock arrival found at the register block's flops"
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
note [format "register block: mean clock arrival %.3f ns over %d flops" $target [llength $arrivals]]

set clock_candidates {}
foreach net [tree_nets $clock_root 0] {
    set loads [loads_of $net]
    if {[llength [$net getBTerms]] || [llength $loads] >= $fanout_limit} {
        continue
    }
    if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    lappend clock_candidates [list $net [pin_arrival [$driver getInst] X] [net_xy $net]]
}

foreach gate $clock_gates {
    set flops {}
    foreach buffer_iterm [loads_of [[$gate findITerm GCLK] getNet]] {
        lappend flops {*}[loads_of [[[$buffer_iterm getInst] findITerm X] getNet]]
    }
    set flop_arrivals [lmap iterm $flops {pin_arrival [$iterm getInst] CLK}]
    set subtree [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] - [pin_arrival $gate CLK]}]
    set wanted [expr {$target - $subtree}]
    set xy [location_of [$gate findITerm CLK]]
    set best ""
    foreach candidate $clock_candidates {
        lassign $candidate net arrival net_xy
        if {[distance $xy $net_xy] > [um $gate_tap_reach] || ![string is double -strict $arrival]
            || [llength [loads_of $net]] >= $fanout_limit} {
            continue
        }
        if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "no clock net within reach of [$gate getName]"
    }
    lassign $best net arrival
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    touch $net
    note [format "clock gate %s: subtree %.3f ns, tap wanted at %.3f ns, taken at %.3f ns on %s" \
        [$gate getName] $subtree $wanted $arrival [$net getName]]
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# The new flops join the ends of the top's clk_core chains in placed order,
# each chain taking enough to even the lengths out.
proc chain_length {block chain} {
    set net [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]
    set net [$block findNet $net]
    set count 0
    for {set step 0} {$step < 100000} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] && [string match "scan_in*" [[lindex $bterms 0] getName]]} {
                return $count
            }
            error "chain $chain: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr count
            set net [[$inst findITerm SCD] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain $chain: cannot pass [$inst getName]"
        }
    }
    error "chain $chain: no scan_in found"
}

set core_chains {}
set chain 0
foreach {clock count} $scan_chain_plan {
    for {set index 0} {$index < $count} {incr index} {
        if {$clock eq "clk_core"} {
            lappend core_chains $chain
        }
        incr chain
    }
}
set lengths [dict create]
foreach chain $core_chains {
    dict set lengths $chain [chain_length $block $chain]
}

set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keyed {}
foreach inst $scan_flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

set total [expr {[llength $ordered] + [tcl::mathop::+ {*}[dict values $lengths]]}]
set target [expr {int(ceil(double($total) / [llength $core_chains]))}]
set next 0
set groups [dict create]
foreach chain $core_chains {
    set take [expr {max(0, min($target - [dict get $lengths $chain], [llength $ordered] - $next))}]
    dict set groups $chain [lrange $ordered $next [expr {$next + $take - 1}]]
    incr next $take
}

# The last flop of a chain drives its scan_out port, which makes it a port
# register whose clock must arrive near the mean. The counters' gated clock
# arrives late, so each chain ends on a flop of the free clock, taken from
# another chain's group where its own has none.
proc gated {inst} {
    string match "*g_stall_counter*" [$inst getName]
}
foreach chain $core_chains {
    set group [dict get $groups $chain]
    set free [lmap inst $group {expr {[gated $inst] ? [continue] : $inst}}]
    if {![llength $free]} {
        foreach other $core_chains {
            set others [lmap inst [dict get $groups $other] {expr {[gated $inst] ? [continue] : $inst}}]
            if {[llength $others] > 1} {
                set moved [lindex $others 0]
                dict set groups $other [lsearch -all -inline -not -exact [dict get $groups $other] $moved]
                lappend group $moved
                set free [list $moved]
                break
            }
        }
    }
    if {![llength $free]} {
        error "no flop of the free clock left to end chain $chain"
    }
    set last [lindex $free end]
    dict set groups $chain [concat [lsearch -all -inline -not -exact $group $last] [list $last]]
}

foreach chain $core_chains {
    set group [dict get $groups $chain]
    if {![llength $group]} {
        continue
    }
    set out_buffer [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set out_input [[$out_buffer getInst] findITerm A]
    set tail [$out_input getNet]
    set previous $tail
    foreach inst $group {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set link [odb::dbNet_create $block "eco_scan_link_[$inst getId]"]
            $q connect $link
        }
        set previous [$q getNet]
        touch $previous
    }
    $out_input disconnect
    $out_input connect $previous
    touch $tail
    touch $previous
    set length [expr {[dict get $lengths $chain] + [llength $group]}]
    if {$length > $scan_chain_limit} {
        error "chain $chain would hold $length flops, more than $scan_chain_limit"
    }
    note [format "scan chain %d: %d + %d = %d flops" $chain [dict get $lengths $chain] [llength $group] $length]
}
set spliced [tcl::mathop::+ {*}[lmap chain $core_chains {llength [dict get $groups $chain]}]]
if {$spliced != [llength $ordered]} {
    error "[expr {[llength $ordered] - $spliced}] new flops found no chain"
}
# The chain report takes the release's form, so that the scan shift check
# reads the new lengths. Each chain is traced again from its scan_out.
proc chain_ends {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $flops
}

set chain_report [open $report_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-9s %6s  %-48s %s" chain clock flops first last]
set chain 0
foreach {clock count} $scan_chain_plan {
    for {set index 0} {$index < $count} {incr index} {
        set flops [chain_ends $block $chain]
        if {[llength $flops] > $scan_chain_limit} {
            error "chain $chain holds [llength $flops] flops, more than $scan_chain_limit"
        }
        puts $chain_report [format "%-6d %-9s %6d  %-48s %s" $chain $clock [llength $flops] \
            [[lindex $flops end] getName] [[lindex $flops 0] getName]]
        note [format "scan chain %d traced: %d flops" $chain [llength $flops]]
        incr chain
    }
}
close $chain_report

# ---------------------------------------------------------------------
# Repair on the new cells
# ---------------------------------------------------------------------
# The release's cells are held, so that repair buffers and sizes only what
# the ECO added.
set held_for_repair {}
foreach inst $held_insts {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_for_repair $inst
    }
}
# Timing repair may change the new nets only. A buffer on a release net
# (the reset tree, say) would move every path through it.
proc hold_start_nets {held} {
    global block start_nets
    set changed {}
    foreach net [$block getNets] {
        if {[dict exists $start_nets [$net getName]] && [$net isDoNotTouch] != $held} {
            $net setDoNotTouch $held
            lappend changed $net
        }
    }
    return $changed
}

estimate_parasitics -placement
repair_design
set held_nets [hold_start_nets 1]
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_for_repair {
    $inst setDoNotTouch 0
}
set new_insts [lmap inst [$block getInsts] {expr {[dict exists $start_insts [$inst getName]] ? [continue] : $inst}}]
set new_insts [lmap inst $new_insts {expr {[$inst isFixed] ? [continue] : $inst}}]
place_new_cells

# ---------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------
# Every net that gained or lost a pin is routed again. New nets over 300 um
# keep to Metal4 and above, like the release's long nets.
source tools/net_layers.tcl
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
        }
    }
}
set rerouted 0
set long_nets {}
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
    set xs [lmap iterm [$net getITerms] {lindex [location_of $iterm] 0}]
    set ys [lmap iterm [$net getITerms] {lindex [location_of $iterm] 1}]
    if {[llength $xs] > 1 && [$net getSigType] eq "SIGNAL"
        && max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > [um $long_net_span]} {
        lappend long_nets [get_nets $name]
    }
}
note "nets routed again: $rerouted, of them on $lane_bus_layers: [llength $long_nets]"
if {[llength $long_nets]} {
    route_nets_on_layers $long_nets $lane_bus_layers
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
repair_antennas $diode_cell -ratio_margin $antenna_margin
place_new_cells

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] \
    -verbose 1
check_antennas -report_file $report_dir/antenna_routed.rpt

# ---------------------------------------------------------------------
# Fill, extraction and a last hold round
# ---------------------------------------------------------------------
# Hold was repaired on placement estimates. Once the routed top is
# extracted, any endpoint still short of hold gets delay cells in one more
# round on the routed database, with the release's cells held as before.
proc route_changed {} {
    global report_dir signal_layers
    global_route -end_incremental -congestion_report_file $report_dir/congestion_hold.rpt
    detailed_route \
        -output_drc $report_dir/route_drc_hold.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] end] \
        -verbose 1
}

proc extract_routed {} {
    global platform eco_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/final.spef
    read_spef  $eco_dir/final.spef
}

filler_placement $fill_cells
global_connect
extract_routed
set routed_hold [worst_slack -min]
note [format "hold after routing: %.3f ns" $routed_hold]
if {$routed_hold < 0} {
    foreach inst $held_insts {
        $inst setDoNotTouch 1
    }
    remove_fillers
    global_route -start_incremental
    set held_nets [hold_start_nets 1]
    repair_timing -hold -hold_margin $routed_hold_margin
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst $held_for_repair {
        $inst setDoNotTouch 0
    }
    place_new_cells
    route_changed
    check_antennas -report_file $report_dir/antenna_routed.rpt
    filler_placement $fill_cells
    global_connect
    extract_routed
    note [format "hold after the last round: %.3f ns" [worst_slack -min]]
}
check_placement -verbose

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] || [string match FILLER* $name]} {
        continue
    }
    lassign [dict get $start_insts $name] location master_name
    if {$location ne [$inst getLocation]} {
        incr moved
    }
    if {$master_name ne [master_of $inst]} {
        incr resized
    }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $start_insts [$inst getName]] || [string match FILLER* [$inst getName]] ? [continue] : $inst}}]]
note "cells added (fill aside): $added, removed: [llength $removed], moved: $moved, resized: $resized"
close $report

foreach inst $held_insts {
    $inst setPlacementStatus $held_status([$inst getName])
}

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ---------------------------------------------------------------------
# Reports on the extracted top
# ---------------------------------------------------------------------
report_top_clock $report_dir/final_tree.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area                  > $report_dir/final_area.rpt
report_worst_slack -max -digits 3   > $report_dir/final_summary.rpt
report_tns -digits 3               >> $report_dir/final_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/final_summary.rpt
puts [exec cat $report_dir/final_summary.rpt $report_dir/final_area.rpt]
