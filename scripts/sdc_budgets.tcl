# =====================================================================
# sdc_budgets.tcl   clocks and port budgets read from an SDC
# =====================================================================

# The SDC is run in a safe interpreter in which the timer's commands only
# record their arguments, so that budgets set through variables and loops
# are read as the timer would read them. Commands that set no clock and no
# port delay are ignored there, and so is the clock arrival helper that the
# SDC sources: each delay keeps its -clock and drops its reference pin.
proc sdc_read {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    set child [interp create -safe]
    $child eval {
        set ::clocks {}
        set ::delays {}

        proc unknown {args} {
            return {}
        }

        proc object_names {command arguments} {
            set names {}
            foreach argument $arguments {
                if {$argument in {-regexp -filter -of_objects -hierarchical}} {
                    error "$command $argument is not read here"
                }
                if {$argument in {-quiet -nocase}} {
                    continue
                }
                lappend names {*}$argument
            }
            return $names
        }
        proc get_ports {args} {
            object_names get_ports $args
        }
        proc get_clocks {args} {
            object_names get_clocks $args
        }

        proc at_mean_arrival {clock} {
            list -clock $clock
        }

        proc create_clock {args} {
            set name ""
            set period ""
            set sources {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set argument [lindex $args $index]
                switch -- $argument {
                    -name     { set name [lindex $args [incr index]] }
                    -period   { set period [lindex $args [incr index]] }
                    -waveform { incr index }
                    -add      {}
                    default   { lappend sources {*}$argument }
                }
            }
            if {$name eq ""} {
                set name [lindex $sources 0]
            }
            dict set ::clocks $name period $period
            dict set ::clocks $name sources $sources
        }

        proc set_clock_uncertainty {args} {
            set checks {setup hold}
            set clocks {}
            set value ""
            for {set index 0} {$index < [llength $args]} {incr index} {
                set argument [lindex $args $index]
                switch -- $argument {
                    -setup  { set checks setup }
                    -hold   { set checks hold }
                    -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
                        error "set_clock_uncertainty between clocks is not read here"
                    }
                    default {
                        if {$value eq ""} {
                            set value $argument
                        } else {
                            lappend clocks {*}$argument
                        }
                    }
                }
            }
            foreach clock $clocks {
                foreach check $checks {
                    dict set ::clocks $clock $check $value
                }
            }
        }

        proc port_delay {direction arguments} {
            set clock ""
            set bounds {max min}
            set words {}
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set argument [lindex $arguments $index]
                switch -- $argument {
                    -clock         { set clock [lindex $arguments [incr index]] }
                    -reference_pin { incr index }
                    -max           { set bounds max }
                    -min           { set bounds min }
                    -add_delay - -network_latency_included - -source_latency_included {}
                    -clock_fall - -rise - -fall {
                        error "set_${direction}_delay $argument is not read here"
                    }
                    default        { lappend words $argument }
                }
            }
            if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
                error "set_${direction}_delay $arguments: no value and port list"
            }
            lassign $words value ports
            if {[llength $ports] == 0} {
                error "set_${direction}_delay $arguments names no port"
            }
            lappend ::delays [list $direction $clock $bounds $value $ports]
        }
        proc set_input_delay {args} {
            port_delay input $args
        }
        proc set_output_delay {args} {
            port_delay output $args
        }
    }

    if {[catch {$child eval $text} message]} {
        interp delete $child
        error "$path: $message"
    }
    set result [dict create clocks [$child eval {set ::clocks}] delays [$child eval {set ::delays}]]
    interp delete $child
    return $result
}

# Port patterns of an SDC match names with * and ?, and bus brackets are
# taken literally.
proc sdc_matches {pattern name} {
    string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $name
}

# {clock max min} of the ports named. Every port must have exactly one
# value for each bound, and all of them the same.
proc sdc_budget {sdc direction names} {
    set found [dict create max {} min {}]
    set missing {}
    foreach name $names {
        foreach bound {max min} {
            set values {}
            foreach delay [dict get $sdc delays] {
                lassign $delay delay_direction clock bounds value patterns
                if {$delay_direction ne $direction || $bound ni $bounds} {
                    continue
                }
                foreach pattern $patterns {
                    if {[sdc_matches $pattern $name]} {
                        lappend values [list $clock [format %.4f $value]]
                        break
                    }
                }
            }
            if {$values eq ""} {
                lappend missing "$bound of $name"
            }
            dict lappend found $bound {*}$values
        }
    }
    if {$missing ne ""} {
        set more [expr {[llength $missing] > 4 ? " and [expr {[llength $missing] - 4}] more" : ""}]
        error "no $direction delay gives the [join [lrange $missing 0 3] {, }]$more"
    }
    set budget {}
    foreach bound {max min} {
        set distinct [lsort -unique [dict get $found $bound]]
        if {[llength $distinct] != 1} {
            error "$bound $direction delay set [llength $distinct] ways ([join [lrange $distinct 0 3] {, }])"
        }
        lassign [lindex $distinct 0] clock value
        if {[llength $budget] == 0} {
            lappend budget $clock
        } elseif {[lindex $budget 0] ne $clock} {
            error "$direction delay on clocks [lindex $budget 0] and $clock"
        }
        lappend budget [expr {double($value)}]
    }
    return $budget
}

# Value of one clock's property, which must have been set
proc sdc_clock {sdc clock property} {
    if {![dict exists $sdc clocks $clock $property]} {
        error "no $property for clock $clock"
    }
    set value [dict get $sdc clocks $clock $property]
    if {$property ne "sources" && ![string is double -strict $value]} {
        error "$property of clock $clock is '$value', not a number"
    }
    return $value
}
