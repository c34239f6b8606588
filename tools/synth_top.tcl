# =====================================================================
# synth_top.tcl   gatesyn synthesis of the top around black boxes
# =====================================================================

lassign $argv threads top netlist sdc reports libraries lefs
set sources [lrange $argv 7 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
# The cell library comes first because it sets the units. The lane, the
# monitor and the map banks follow as cells of their own Liberty views, so
# that their RTL is not read and their instances stay black boxes.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $libraries {
    read_liberty $library
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef $lefs {
    read_lef -library $lef
}

# Scan flops come from the scan swap after the floorplan, delay cells from
# hold repair, and every clock gate carries a test enable.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
    sg13g2_antennanp
}

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
read_rtl -top $top {*}$sources

# Registers keep their names and polarity so that equivalence and the RTL
# checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design
read_sdc -read_dir /opt/signoff $sdc

# Clock gates instantiated in the RTL
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Reset synchronizers kept in the form written, so that the test-mode
# select of each stays a select of its own and the reset port is not folded
# into the logic that reads the synchronized reset, where test_mode = 0
# would no longer block it
set reset_synchronizers [get_cells {u_reset_core u_reset_reg u_reset_access}]
if {[llength $reset_synchronizers] != 3} {
    error "expected 3 reset synchronizers, found [llength $reset_synchronizers]"
}
set_dont_touch $reset_synchronizers

# Revision byte's tie cells instantiated in the RTL, kept with both cells of
# each pair so that a metal change can move a bit to the other one
set revision_ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *u_revision*]
if {[llength $revision_ties] != 16} {
    error "expected 16 revision tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
file mkdir $reports
synthesize -stages $reports/stages

report_results                > $reports/synth_results.rpt
report_cell_usage -flat       > $reports/synth_cells.rpt
report_checks -path_count 10  > $reports/synth_paths.rpt
write_netlist $netlist
