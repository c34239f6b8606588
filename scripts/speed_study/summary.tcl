# =====================================================================
# summary.tcl   class tables of one period over modes and corners
# =====================================================================

if {$argc != 2} {
    puts stderr "usage: tclsh summary.tcl STUDY_DIR LEVELS"
    exit 1
}
lassign $argv study_dir levels
set scenarios {func_slow func_fast shift_slow shift_fast}

proc read_table {path} {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        exit 1
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set header [split [lindex $lines 0] \t]
    return [list $header [lmap line [lrange $lines 1 end] {split $line \t}]]
}

set status 0
foreach level $levels {
    set worst [dict create]
    set failing [dict create]
    set endpoints [dict create]
    foreach scenario $scenarios {
        lassign [read_table $study_dir/$level/${scenario}_classes.tsv] header rows
        if {[llength $rows] == 0} {
            puts "FAIL  $level $scenario: no class found"
            set status 1
            continue
        }
        foreach row $rows {
            set record [dict create scenario $scenario]
            foreach name $header value $row {
                dict set record $name $value
            }
            set key [list [dict get $record class] [dict get $record check]]
            if {![dict exists $worst $key] || [dict get $record slack] < [dict get $worst $key slack]} {
                dict set worst $key $record
            }
            dict set endpoints $key [expr {max([dict get $record endpoints], \
                [expr {[dict exists $endpoints $key] ? [dict get $endpoints $key] : 0}])}]
        }

        # Endpoints that fail in any mode or corner, counted once
        lassign [read_table $study_dir/$level/${scenario}_endpoints.tsv] header rows
        foreach row $rows {
            lassign $row check role slack class start end
            if {$slack < 0} {
                dict set failing [list $class $check] $end 1
            }
        }
    }

    set table [open $study_dir/summary_$level.tsv w]
    set fields {launch_latency capture_latency launch_delay sram_access external cells buffers delay_cells
        cell_delay wire_delay uncertainty pessimism library bound distance startpoint endpoint}
    puts $table [join [concat {class check endpoints failing slack scenario} $fields] \t]
    set text [open $study_dir/summary_$level.txt w]
    puts $text [format "%-58s %-5s %9s %7s %8s  %-10s %6s %6s %6s %6s %5s %7s %7s %7s" \
        class check endpoints failing slack scenario launch capture access depth wires uncert library distance]
    foreach key [lsort -index 0 [dict keys $worst]] {
        set record [dict get $worst $key]
        set count [expr {[dict exists $failing $key] ? [dict size [dict get $failing $key]] : 0}]
        set row [list {*}$key [dict get $endpoints $key] $count [dict get $record slack] [dict get $record scenario]]
        foreach field $fields {
            lappend row [dict get $record $field]
        }
        puts $table [join $row \t]
        set access [expr {[dict get $record sram_access] != 0 ? [dict get $record sram_access] : [dict get $record launch_delay]}]
        puts $text [format "%-58s %-5s %9d %7d %8.3f  %-10s %6.3f %6.3f %6.3f %6d %5.3f %7.3f %7.3f %7s" \
            {*}$key [dict get $endpoints $key] $count [dict get $record slack] [dict get $record scenario] \
            [dict get $record launch_latency] [dict get $record capture_latency] $access \
            [dict get $record cells] [dict get $record wire_delay] [dict get $record uncertainty] \
            [dict get $record library] [dict get $record distance]]
    }
    close $table
    close $text
    puts "info  $level: [dict size $worst] classes in $study_dir/summary_$level.txt"
}
exit $status
