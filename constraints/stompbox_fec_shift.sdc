# =====================================================================
# stompbox_fec_shift.sdc   top level, scan shift mode
# =====================================================================

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.60 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Shift mode holds the scan enable high so that every flop loads its chain predecessor.
set_case_analysis 1 [get_ports scan_en]
# Shift mode drives every flop reset straight from its port and holds the monitor inputs low.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside  [at_mean_arrival clk_reg]

# ---------------------------------------------------------------------
# clk_core: demapper port
# ---------------------------------------------------------------------
set demapper_in [get_ports {dm_valid dm_llr[*] dm_side[*]}]
set_input_delay  {*}$core_outside -max 4.00 $demapper_in
set_input_delay  {*}$core_outside -min 0.00 $demapper_in
set_output_delay {*}$core_outside -max 4.00 [get_ports dm_ready]
set_output_delay {*}$core_outside -min 0.00 [get_ports dm_ready]

# ---------------------------------------------------------------------
# clk_core: decoder ports
# ---------------------------------------------------------------------
set decoder_out [get_ports {dec*_valid dec*_last dec*_data[*] dec*_desc[*]}]
set_output_delay {*}$core_outside -max 4.50 $decoder_out
set_output_delay {*}$core_outside -min 0.00 $decoder_out
set_input_delay  {*}$core_outside -max 4.50 [get_ports dec*_ready]
set_input_delay  {*}$core_outside -min 0.00 [get_ports dec*_ready]

# ---------------------------------------------------------------------
# clk_core: scan chains 0 to 4 and the lane chains
# ---------------------------------------------------------------------
set core_chains {0 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat scan_in\[$chain\]}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set_input_delay  {*}$core_outside -max 10.00 $core_scan_in
set_input_delay  {*}$core_outside -min 0.00 $core_scan_in
set_output_delay {*}$core_outside -max 10.00 $core_scan_out
set_output_delay {*}$core_outside -min 0.00 $core_scan_out

# ---------------------------------------------------------------------
# clk_reg: register port
# ---------------------------------------------------------------------
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -max 10.00 $register_in
set_input_delay  {*}$reg_outside -min 0.00  $register_in
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 10.00 $register_out
set_output_delay {*}$reg_outside -min 0.00  $register_out

# ---------------------------------------------------------------------
# clk_reg: scan chain 5
# ---------------------------------------------------------------------
set_input_delay  {*}$reg_outside -max 10.00 [get_ports {scan_in[5]}]
set_input_delay  {*}$reg_outside -min 0.00 [get_ports {scan_in[5]}]
set_output_delay {*}$reg_outside -max 10.00 [get_ports {scan_out[5]}]
set_output_delay {*}$reg_outside -min 0.00 [get_ports {scan_out[5]}]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 10.00 [get_ports rst_core_n]
set_input_delay  {*}$core_outside -min 0.00  [get_ports rst_core_n]
set_input_delay  {*}$reg_outside  -max 10.00 [get_ports rst_reg_n]
set_input_delay  {*}$reg_outside  -min 0.00  [get_ports rst_reg_n]

# ---------------------------------------------------------------------
# Crossings: register bridge
# ---------------------------------------------------------------------
# The request level enters clk_core through a two-flop synchronizer, so its
# path is bounded by 10 ns instead of an edge relation.
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.request_level*] -to [get_cells u_bridge.u_request_sync.stage1*]
# Metastability at the request synchronizer is resolved by its second stage, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.request_level*] -to [get_cells u_bridge.u_request_sync.stage1*]

# The acknowledge level enters clk_reg through a two-flop synchronizer, so
# its path is bounded by 10 ns instead of an edge relation.
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.acknowledge_level*] -to [get_cells u_bridge.u_acknowledge_sync.stage1*]
# Metastability at the acknowledge synchronizer is resolved by its second stage, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.acknowledge_level*] -to [get_cells u_bridge.u_acknowledge_sync.stage1*]

# The command is held in clk_reg from before the request is raised until
# after the acknowledge is seen, so clk_core samples it stable at least two
# core cycles after it changed. The bound keeps it under 10 ns.
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.command_*] -to [get_cells {u_bridge.access_we* u_bridge.access_address* u_bridge.access_wdata*}]
# The held command does not change while clk_core samples it, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.command_*] -to [get_cells {u_bridge.access_we* u_bridge.access_address* u_bridge.access_wdata*}]

# The read data is held in clk_core from before the acknowledge is raised
# until the next access, so clk_reg samples it stable three register cycles
# after it changed. The bound keeps it under 10 ns.
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.read_hold*] -to [get_cells u_bridge.reg_rdata*]
# The held read data does not change while clk_reg samples it, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.read_hold*] -to [get_cells u_bridge.reg_rdata*]
