# =====================================================================
# stompbox_fec_func.sdc   top level, functional mode
# =====================================================================

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------
create_clock -name clk_core -period 8.0 [get_ports clk_core]
create_clock -name clk_reg  -period 20.0 [get_ports clk_reg]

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
# Functional mode holds the scan enable low so that only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes every reset through its synchronizer and opens the monitor inputs.
set_case_analysis 0 [get_ports test_mode]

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
set_input_delay  {*}$core_outside -max 3.20 $core_scan_in
set_input_delay  {*}$core_outside -min 0.00 $core_scan_in
set_output_delay {*}$core_outside -max 3.20 $core_scan_out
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
set_input_delay  {*}$reg_outside -max 8.00 [get_ports {scan_in[5]}]
set_input_delay  {*}$reg_outside -min 0.00 [get_ports {scan_in[5]}]
set_output_delay {*}$reg_outside -max 8.00 [get_ports {scan_out[5]}]
set_output_delay {*}$reg_outside -min 0.00 [get_ports {scan_out[5]}]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------
# Both resets are released asynchronously into two-flop synchronizers, in
# the top and in each lane. The core reset is bounded by one clk_core period
# (8 ns), so its release reaches every synchronizer within one cycle. The
# same bound covers the core reset port where it gates the acknowledge in
# clk_reg, at the acknowledge synchronizer's first stage and at the flop
# that decides delivery, well inside a 20 ns clk_reg cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
# The register port's reset is bounded by half a clk_reg period (10 ns, the
# longest bound allowed).
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# The release is resynchronized, so removal at the synchronizers is not timed.
# At the deciding flop either value of the port leaves a whole acknowledge
# or none, so hold is not timed there either.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ---------------------------------------------------------------------
# Crossings: register bridge
# ---------------------------------------------------------------------
# The request level enters clk_core through a two-flop synchronizer, so its
# path is bounded by one clk_core period (8 ns) instead of an edge relation.
set_max_delay 8.0 -ignore_clock_latency \
    -from [get_cells u_bridge.request_level*] -to [get_cells u_bridge.u_request_sync.stage1*]
# Metastability at the request synchronizer is resolved by its second stage, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.request_level*] -to [get_cells u_bridge.u_request_sync.stage1*]

# The acknowledge level enters clk_reg through a two-flop synchronizer, so
# its path is bounded instead of an edge relation, by half a clk_reg period
# (10 ns, the longest bound allowed).
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.acknowledge_level*] -to [get_cells u_bridge.u_acknowledge_sync.stage1*]
# Metastability at the acknowledge synchronizer is resolved by its second stage, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.acknowledge_level*] -to [get_cells u_bridge.u_acknowledge_sync.stage1*]

# The command is held in clk_reg from the edge that raises the request until
# after the acknowledge is seen. clk_core loads it no earlier than two core
# cycles (16 ns) after that edge, since the request first passes two
# synchronizer stages. A bound of one core cycle (8 ns) leaves the other
# cycle as margin.
set_max_delay 8.0 -ignore_clock_latency \
    -from [get_cells u_bridge.command_*] -to [get_cells {u_bridge.access_we* u_bridge.access_address* u_bridge.access_wdata*}]
# The held command does not change while clk_core samples it, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.command_*] -to [get_cells {u_bridge.access_we* u_bridge.access_address* u_bridge.access_wdata*}]

# The read data is held in clk_core from the edge that raises the
# acknowledge until the next access. clk_reg loads it no earlier than three
# register cycles (60 ns) after that edge, so the bound of 10 ns, the
# longest allowed, keeps it settled well ahead of the load.
set_max_delay 10.0 -ignore_clock_latency \
    -from [get_cells u_bridge.read_hold*] -to [get_cells u_bridge.reg_rdata*]
# The held read data does not change while clk_reg samples it, so hold is not timed.
set_false_path -hold \
    -from [get_cells u_bridge.read_hold*] -to [get_cells u_bridge.reg_rdata*]

# ---------------------------------------------------------------------
# Crossings: process monitor
# ---------------------------------------------------------------------
# done and count come from the monitor's own oscillator domain. done enters
# clk_core through a two-flop synchronizer and count is read only while done
# is high, so both are bounded by one clk_core period (8 ns) instead of an
# edge relation.
set_max_delay 8.0 -ignore_clock_latency -through [get_pins {u_monitor/done u_monitor/count[*]}]
# done is resynchronized and count is quasi-static long after gate falls,
# so neither is timed for hold. Falling enable clears count on the edge that
# captures it, so hold from enable through count stays timed. The monitor's
# model in the testbench fails any run in which count moves while done is high.
set_false_path -hold -through [get_pins u_monitor/done]
set_false_path -hold -through [get_pins u_monitor/gate] -through [get_pins {u_monitor/count[*]}]
