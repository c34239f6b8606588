# =====================================================================
# synth_boxed.tcl   gatesyn synthesis of the top for RTL comparison
# =====================================================================

lassign $argv threads top netlist reports libraries boxes
set sources [lrange $argv 6 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $libraries {
    read_liberty $library
}

# same cells as the top's synthesis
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
# The named modules stay black boxes with their ports, as the reference
# keeps them, so that the comparison stops at their pins.
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

link_design

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
file mkdir $reports
synthesize -stages $reports/stages
report_cell_usage -flat > $reports/synth_cells.rpt
write_netlist $netlist
