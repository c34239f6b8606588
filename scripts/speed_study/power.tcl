# =====================================================================
# power.tcl   power and static drop scaled to other core periods
# =====================================================================

if {$argc < 3} {
    puts stderr "usage: tclsh power.tcl RELEASE_BUILD CLK_REG_REGISTERS PERIOD..."
    exit 1
}
set release   [lindex $argv 0]
set registers [lindex $argv 1]
set periods   [lrange $argv 2 end]
set signoff_period 10.0

proc lines {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

# ---------------------------------------------------------------------
# Sign-off power by part
# ---------------------------------------------------------------------
# clk_reg keeps its 20 ns period, so its registers and tree keep their
# power. The monitor draws its own supply, which clk_core does not set.
set reg_domain [dict create]
foreach name [lines $registers] {
    dict set reg_domain $name 1
}
if {[dict size $reg_domain] == 0} {
    puts "FAIL  no clk_reg register listed in $registers"
    exit 1
}

proc split_power {path reg_domain} {
    set parts [dict create]
    foreach part {core reg monitor} {
        dict set parts $part [dict create internal 0.0 switching 0.0 leakage 0.0]
    }
    set header [split [lindex [lines $path] 0] \t]
    if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
        puts "FAIL  unexpected columns in $path: $header"
        exit 1
    }
    foreach line [lrange [lines $path] 1 end] {
        lassign [split $line \t] instance cell internal switching leakage
        if {$instance eq "u_monitor"} {
            set part monitor
        } elseif {[dict exists $reg_domain $instance] || [string match clkbuf*clk_reg $instance]} {
            set part reg
        } else {
            set part core
        }
        foreach kind {internal switching leakage} value [list $internal $switching $leakage] {
            dict set parts $part $kind [expr {[dict get $parts $part $kind] + $value * 1e3}]
        }
    }
    return $parts
}

set lane_parts [split_power $release/signoff/fec_lane/power/instances.tsv {}]
set top_parts  [split_power $release/signoff/stompbox_fec/power/instances.tsv $reg_domain]

proc sum {parts args} {
    set total 0.0
    dict for {part kinds} $parts {
        foreach kind $args {
            set total [expr {$total + [dict get $kinds $kind]}]
        }
    }
    return $total
}

# Power in mW at a period: dynamic power of clk_core logic scales with its
# frequency at the same activity per cycle, and leakage stays.
proc at_period {parts period} {
    global signoff_period
    set scale [expr {$signoff_period / $period}]
    set total 0.0
    dict for {part kinds} $parts {
        set dynamic [expr {[dict get $kinds internal] + [dict get $kinds switching]}]
        if {$part eq "core"} {
            set dynamic [expr {$dynamic * $scale}]
        }
        set total [expr {$total + $dynamic + [dict get $kinds leakage]}]
    }
    return $total
}

puts [format "info  lane at %.1f ns: internal %.3f switching %.3f leakage %.4f mW" $signoff_period \
    [sum $lane_parts internal] [sum $lane_parts switching] [sum $lane_parts leakage]]
foreach part {core reg monitor} {
    set kinds [dict get $top_parts $part]
    puts [format "info  top %-7s at %.1f ns: internal %.3f switching %.3f leakage %.4f mW" $part $signoff_period \
        [dict get $kinds internal] [dict get $kinds switching] [dict get $kinds leakage]]
}

# ---------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------
# The drop scales with the rail's current, for the same grid and the same
# spatial spread of the current. VDD feeds the core cells, the SRAMs and
# the lanes, VSS returns those and the monitor, and VDD_MON feeds the
# monitor alone.
# The drop is the largest difference between a node's voltage and the
# rail's nominal one in the solver's voltage file, which holds more digits
# than its report. The percentage is against the 1.2 V supply, as sign-off
# gives it.
set supply_mv 1200.0

proc drop {path nominal} {
    set rows [lines $path]
    set column [lsearch -exact [split [lindex $rows 0] ,] Voltage]
    if {$column < 0 || [llength $rows] < 2} {
        puts "FAIL  no node voltages in $path"
        exit 1
    }
    set worst 0.0
    foreach row [lrange $rows 1 end] {
        set worst [expr {max($worst, abs([lindex [split $row ,] $column] - $nominal))}]
    }
    return [expr {$worst * 1e3}]
}

set rails {
    lane VDD     fec_lane     {lane}
    lane VSS     fec_lane     {lane}
    top  VDD     stompbox_fec {top_core lanes}
    top  VSS     stompbox_fec {top_core lanes monitor}
    top  VDD_MON stompbox_fec {monitor}
}

proc rail_power {sources period} {
    global lane_parts top_parts
    set total 0.0
    foreach source $sources {
        switch -- $source {
            lane     {set value [at_period $lane_parts $period]}
            lanes    {set value [expr {4 * [at_period $lane_parts $period]}]}
            top_core {set value [at_period [dict remove $top_parts monitor] $period]}
            monitor  {set value [at_period [dict filter $top_parts key monitor] $period]}
        }
        set total [expr {$total + $value}]
    }
    return $total
}

# ---------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------
puts [format "%-8s %10s %10s %10s" period lane_mw top_mw ratio]
foreach period [concat $signoff_period $periods] {
    set lane [at_period $lane_parts $period]
    set top  [expr {[rail_power {top_core lanes monitor} $period]}]
    puts [format "%-8.1f %10.3f %10.3f %10.3f" $period $lane $top [expr {$top / [rail_power {top_core lanes monitor} $signoff_period]}]]
}
puts [format "%-8s %-5s %-8s %10s %10s %10s" period level rail drop_mv drop_pct rail_mw]
foreach {level rail folder sources} $rails {
    set nominal [expr {$rail eq "VSS" ? 0.0 : $supply_mv / 1e3}]
    set millivolts [drop $release/signoff/$folder/ir/$rail.voltage.csv $nominal]
    set base [rail_power $sources $signoff_period]
    foreach period [concat $signoff_period $periods] {
        set power [rail_power $sources $period]
        set scaled [expr {$millivolts * $power / $base}]
        puts [format "%-8.1f %-5s %-8s %10.3f %10.4f %10.3f" $period $level $rail \
            $scaled [expr {100.0 * $scaled / $supply_mv}] $power]
    }
}
exit 0
