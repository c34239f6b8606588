# =====================================================================
# cts.tcl   top clock trees with leading map bank clocks, and repair
# =====================================================================

set stage_input   build/stompbox_fec/placed.odb
set stage_corners {slow fast}
set flow_level top
source flow/load.tcl
source flow/top/clock_report.tcl
source flow/top/clock_trunk.tcl
source flow/top/clock_paths.tcl
read_scenes
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------
# The stall gates are held from placement on, which would keep buffer_ports
# off the decoder ready ports, so they are freed for it and held again.
set stall_gates [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports dec*_ready]] -filter "direction == input"] -filter "ref_name != fec_lane"]
unset_dont_touch $stall_gates
buffer_ports -inputs -outputs
set_dont_touch $stall_gates

# Repair before the tree rebuffered the core reset at 8 ns and left logic
# on its port net, which buffer_ports passes over. Such an input gets one
# buffer at its pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_reg}} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set held [lmap iterm [$net getITerms] {expr {[[$iterm getInst] isDoNotTouch] ? 1 : [continue]}}]
    if {[llength $held] || ([llength $masters] == 1 && [regexp {^sg13g2_buf_} [lindex $masters 0]])} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    insert_buffer -buffer_cell $port_buffer -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name port_buffer -net_name [$net getName]_buffered
    puts "port buffer added on [$bterm getName]"
}

# Every port net that now ends on one buffer is held, so that repair keeps
# the buffer at the port.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
puts "port nets held: $port_nets"

# The decoder ports' buffers fill the port row above the lanes, one to a
# pin, and their paths keep over a nanosecond of setup and 0.1 ns of hold.
# Repair must not pad or resize them, or the row overflows.
set decoder_nets [get_nets -of_objects [get_ports dec*]]
set decoder_buffers [get_cells -of_objects [get_pins -of_objects $decoder_nets -filter "direction == output || direction == input"] -filter "is_hierarchical == false && ref_name =~ sg13g2_buf*"]
set_dont_touch $decoder_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $decoder_buffers]]
puts "decoder port buffers held: [llength $decoder_buffers]"

# ---------------------------------------------------------------------
# Map bank clock pins off the tree
# ---------------------------------------------------------------------
# The banks join the tree ahead of its registers once the register tree
# stands, so they must not be balanced with the registers.
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $map_master ? $inst : [continue]}}]
foreach bank $banks {
    [$bank findITerm A_CLK] disconnect
}

# ---------------------------------------------------------------------
# Hand-built upper levels
# ---------------------------------------------------------------------
# The lane branch and the band trunk (clock_trunk.tcl) stand before the
# tree builder runs, so that it builds only below the trunk's tap.
lassign [build_band_trunk $block $trunk_stages] band_net gate_net
set lane_clock_cells [build_lane_branch $block]

# ---------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------
# One call builds every tree that the hand-built levels leave: the band's
# leaf tree below the trunk's tap, the trees behind the band's clock gates,
# and clk_reg's. Gated trees are listed by the gates' outputs.
set clock_nets [list [get_full_name $band_net] [get_full_name $gate_net] [[[$block findBTerm clk_reg] getNet] getName]]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "tree builder nets: [llength $clock_nets]"
clock_tree_synthesis \
    -clk_nets $clock_nets \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_skew_limit \
    -no_tree_balance \
    -no_insertion_delay
set_dont_touch [lmap cell $lane_clock_cells {get_full_name $cell}]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Trunk length
# ---------------------------------------------------------------------
# Set before the bank lead, which counts from the band's interface flops.
balance_gates $block "clock tree" {estimate_parasitics -placement} 1
align_trunk $block "clock tree" {estimate_parasitics -placement}

# ---------------------------------------------------------------------
# Map bank clock tap
# ---------------------------------------------------------------------
# The banks hang on the clock port through a buffer at the port and one
# above each bank's clock pin, ahead of the whole register tree.
set interface_pins [interface_clock_pins $banks]
set bank_pins [lmap bank $banks {get_pins [$bank getName]/A_CLK}]
set root_net  [[$block findBTerm clk_core] getNet]
lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]

foreach bank $banks {
    [$bank findITerm A_CLK] connect $root_net
}
set clock_cells [insert_buffer -buffer_cell $bank_clock_buffer -load_pins $bank_pins \
    -location [list $port_x [expr {$port_y + 20.0}]] \
    -buffer_name bank_clock_root -net_name bank_clock_root]
foreach bank $banks pin $bank_pins {
    lassign [[$bank findITerm A_CLK] getAvgXY] found x y
    lappend clock_cells [insert_buffer -buffer_cell $bank_clock_buffer -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $map_halo + 5.0}]] \
        -buffer_name bank_clock -net_name bank_clock]
}
repair_clock_nets
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Bank clock lead
# ---------------------------------------------------------------------
# The top flops trail the lanes' clock pins by the lanes' own tree, so the
# register tree is longer than the lead. Delay cells therefore go in ahead
# of the bank tap until the banks lead their interface flops by the lead.
set bank_head [list [get_full_name [get_pins -of_objects [lindex $clock_cells 0] -filter "direction == input"]]]
set lead [expr {[mean_arrival $interface_pins] - [mean_arrival $bank_pins]}]
set stages 0
while {$lead > $bank_clock_lead + $bank_clock_step / 2} {
    set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $bank_head \
        -location [list $port_x [expr {$port_y + 15.0}]] \
        -buffer_name bank_clock_delay -net_name bank_clock_delay]
    lappend clock_cells $delay
    set bank_head [list [get_full_name [get_pins -of_objects $delay -filter "direction == input"]]]
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $interface_pins] - [mean_arrival $bank_pins]}]
    incr stages
    if {$stages > 12} {
        error "bank clock lead stays at $lead ns after $stages delay cells"
    }
}
puts [format "bank clock lead %.3f ns at the slow corner after %d delay cells" $lead $stages]

# Repair must leave the hand-made taps as they are.
set_dont_touch $clock_cells


# The monitor gate flop keeps its cell and place from here on, so that
# repair leaves the gate pulse's edges as they are.
set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins monitor_gate_driver/A]] -filter "direction == output"]]

# ---------------------------------------------------------------------
# Constraints on the built tree
# ---------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# Flat timing counts the port budgets from the mean clock arrival over every
# register, the lanes' too. Release 2.0's tree put that mean about 0.1 ns
# before the top's own at the fast corner, and the registers that capture a
# top input within a few cells were repaired against 0.15 ns more hold
# uncertainty. With the trunk the lanes' registers arrive 0.04 to 0.08 ns
# after the band's at the fast corner, so the flat mean lies after the top's
# and a smaller margin is kept. The constraint's own figure is set back
# after repair.
proc input_register_clocks {block depth} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk_core clk_reg} && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set registers [dict create]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set registers [$inst getName] $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    set clocks {}
    dict for {name inst} $registers {
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            lappend clocks [sta::db_to_sta_pin $clock]
        }
    }
    return $clocks
}

set input_clocks [input_register_clocks [ord::get_db_block] 6]
puts "hold margin for flat timing on [llength $input_clocks] input registers"
set_clock_uncertainty -hold [expr {$hold_uncertainty + $flat_port_margin}] $input_clocks
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold $hold_uncertainty $input_clocks

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Clock and timing reports
# ---------------------------------------------------------------------
report_top_clock $report_dir/cts_tree.rpt
report_shared_clock $report_dir/cts_shared_clock.rpt func_slow 20
report_lane_alignment $report_dir/cts_lane_alignment.rpt $lane_exchange_tolerance $lane_pin_tolerance
report_monitor_gate $report_dir/cts_monitor_gate.rpt

report_clock_latency -digits 3                  > $report_dir/cts_latency.rpt
report_clock_skew -digits 3                    >> $report_dir/cts_latency.rpt
report_clock_skew -hold -digits 3              >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area                  > $report_dir/cts_area.rpt
report_worst_slack -max -digits 3   > $report_dir/cts_summary.rpt
report_tns -digits 3               >> $report_dir/cts_summary.rpt
report_worst_slack -min -digits 3  >> $report_dir/cts_summary.rpt
puts [exec cat $report_dir/cts_summary.rpt $report_dir/cts_area.rpt]

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
