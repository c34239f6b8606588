# =====================================================================
# cts.tcl   clock tree with leading bank clocks, and repair
# =====================================================================

set stage_input   build/fec_lane/placed.odb
set stage_corners {slow fast}
source flow/load.tcl
source flow/bank_clock.tcl
read_scenes
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------
# Bank clock pins off the tree
# ---------------------------------------------------------------------
# The banks join the tree ahead of its registers once the register tree
# stands, so they must not be balanced with the registers.
set banks [codeword_banks $block]
foreach bank $banks {
    [$bank findITerm A_CLK] disconnect
}

# ---------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_skew_limit

# ---------------------------------------------------------------------
# Bank clock pins and their interface flops
# ---------------------------------------------------------------------
set interface_pins [interface_clock_pins $banks]
set bank_pins [lmap bank $banks {get_pins [$bank getName]/A_CLK}]

# ---------------------------------------------------------------------
# Bank clock tap
# ---------------------------------------------------------------------
# The banks hang on the clock port through a buffer at the port and one at
# each bank, ahead of the whole register tree.
set root_net    [[$block findBTerm clk_core] getNet]
set tree_head   [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found port_x port_y

foreach bank $banks {
    [$bank findITerm A_CLK] connect $root_net
}
set clock_cells [insert_buffer -buffer_cell $bank_clock_buffer -load_pins $bank_pins \
    -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 20.0}]] \
    -buffer_name bank_clock_root -net_name bank_clock_root]
foreach bank $banks pin $bank_pins {
    lassign [[$bank findITerm A_CLK] getAvgXY] found x y
    lappend clock_cells [insert_buffer -buffer_cell $bank_clock_buffer -load_pins [list $pin] \
        -location [list [expr {[ord::dbu_to_microns $x] - 20.0}] [ord::dbu_to_microns $y]] \
        -buffer_name bank_clock -net_name bank_clock]
}
repair_clock_nets
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Register tree delay
# ---------------------------------------------------------------------
# The register tree alone is shorter than the lead, so delay cells go in at
# its head until its interface flops trail the banks by the lead.
set lead [expr {[mean_arrival $interface_pins] - [mean_arrival $bank_pins]}]
set stages 0
while {$lead < $bank_clock_lead - $bank_clock_step / 2} {
    set delay [insert_buffer -buffer_cell $clock_delay_cell -load_pins $tree_head \
        -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 10.0}]] \
        -buffer_name clock_delay -net_name clock_delay]
    lappend clock_cells $delay
    set tree_head [list [get_full_name [get_pins -of_objects $delay -filter "direction == input"]]]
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
repair_timing -hold -hold_margin $hold_margin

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
report_bank_clock $report_dir/cts_clock.rpt $bank_pins $interface_pins
puts "delay cells at the head of the register tree: $stages"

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
