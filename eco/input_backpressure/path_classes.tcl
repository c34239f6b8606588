# =====================================================================
# path_classes.tcl   slack of the ECO's paths and the demapper inputs
# =====================================================================

# One mode and one corner a session, on a top's sign-off netlist and
# extraction with the lane's timing views, as the sign-off command times
# the top. Run on release 2.2 and on release 2.3, the same classes give
# the before and after tables.
source flow/top/settings.tcl

foreach name {SIGNOFF_DIR MODE CORNER OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set signoff_dir $::env(SIGNOFF_DIR)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set out         $::env(OUT)
file mkdir $out

proc require {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    return $path
}

set row [lsearch -exact $corners $corner]
if {$corner ni {slow fast} || $row < 0 || $mode ni {func shift}} {
    puts "FAIL  unknown mode or corner: $mode $corner"
    exit 1
}
foreach lib [set ${corner}_libs] {
    read_liberty [require $lib]
}
read_verilog [require $signoff_dir/layout/final.v]
link_design stompbox_fec
set ::clock_tree_built 1
set spef [require $signoff_dir/parasitics/[lindex $corners $row+3].spef]
read_spef $spef
read_sdc [require constraints/stompbox_fec_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

set tag ${mode}_$corner
set summary [open $out/classes_$tag.txt w]
puts $summary "# $signoff_dir, $mode mode, $corner corner"

# ---------------------------------------------------------------------
# Endpoint slack
# ---------------------------------------------------------------------
# The worst path to each endpoint of a class, read from the end-format
# report. A class that finds no endpoint fails, unless it may be empty.
proc class_endpoints {arguments delay} {
    with_output_to_variable text {
        report_checks {*}$arguments -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
            -format end -digits 3
    }
    set endpoints {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
            lappend endpoints [list $pin $slack]
        }
    }
    return $endpoints
}

proc report_class {name arguments {may_be_empty 0}} {
    global summary tag
    foreach delay {max min} check {setup hold} {
        set endpoints [class_endpoints $arguments $delay]
        if {[llength $endpoints] == 0} {
            if {$may_be_empty} {
                puts $summary [format "%-22s %-5s endpoints %4d" $name $check 0]
                continue
            }
            puts "FAIL  class $name has no $check endpoint in $tag"
            exit 1
        }
        set sorted [lsort -real -index 1 $endpoints]
        lassign [lindex $sorted 0] worst_pin worst
        puts $summary [format "%-22s %-5s endpoints %4d  worst %7.3f ns at %s" \
            $name $check [llength $endpoints] $worst $worst_pin]
        puts [format "FIGURE %s_%s_%s %.3f" $name $check $tag $worst]
        set detail [open $::out/${name}_${check}_$tag.txt w]
        foreach endpoint $sorted {
            puts $detail [format "%8.3f  %s" [lindex $endpoint 1] [lindex $endpoint 0]]
        }
        close $detail
    }
}

# The whole design
puts $summary [format "%-22s setup worst %7.3f ns, hold worst %7.3f ns" design [worst_slack -max] [worst_slack -min]]

# Demapper inputs into the input buffer's registers
report_class demapper_input [list -from [get_ports {dm_valid dm_llr* dm_side*}] -to [get_cells u_input.*]]

# Paths of release 2.3, each by its endpoint or its new nets. On release
# 2.2 the spare flop's D input is tied, so its class is empty there.
set read_bit5 [get_pins -quiet {u_registers.register_read_data\[5\]$_DFFE_PP0P_/D}]
if {[llength $read_bit5] != 1} {
    puts "FAIL  no D pin of the read data register of STATUS bit 5"
    exit 1
}
report_class status_read_bit5 [list -to $read_bit5]
set release_2_3 [expr {[llength [get_nets -quiet eco_backpressure_next]] == 1}]
foreach {name net} {
    backpressure_set     eco_backpressure_set_n
    backpressure_clear   eco_backpressure_west
    backpressure_hold    eco_backpressure_hold_n
    backpressure_read    eco_backpressure_east
} {
    if {$release_2_3} {
        report_class $name [list -through [get_nets $net]]
    } else {
        puts $summary [format "%-22s not in this netlist" $name]
    }
}
close $summary
puts [exec cat $out/classes_$tag.txt]
