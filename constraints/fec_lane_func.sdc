# =====================================================================
# fec_lane_func.sdc   lane partition, functional mode
# =====================================================================

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
create_clock -name clk_core -period 8.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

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
# Functional mode takes every reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ---------------------------------------------------------------------
# Dispatcher bus
# ---------------------------------------------------------------------
set lane_bus [get_ports {in_valid in_first in_last in_data[*] in_desc[*] in_scale[*]}]
set_input_delay  {*}$outside -max 4.00 $lane_bus
set_input_delay  {*}$outside -min 0.00 $lane_bus
set_output_delay {*}$outside -max 4.00 [get_ports in_credit]
set_output_delay {*}$outside -min 0.00 [get_ports in_credit]

# ---------------------------------------------------------------------
# Decoder port
# ---------------------------------------------------------------------
set decoder_out [get_ports {dec_valid dec_last dec_data[*] dec_desc[*]}]
set_output_delay {*}$outside -max 4.90 $decoder_out
set_output_delay {*}$outside -min -0.10 $decoder_out
set_input_delay  {*}$outside -max 5.00 [get_ports dec_ready]
set_input_delay  {*}$outside -min -0.10 [get_ports dec_ready]

# ---------------------------------------------------------------------
# Test and reset
# ---------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.40 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.00 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5.10 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.00 [get_ports {scan_out[*]}]

# The reset is released asynchronously into the lane's reset synchronizer, so its
# path is bounded by one clk_core period and carries no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
# Removal at the synchronizer is not timed because the release is asynchronous.
set_false_path -hold -from [get_ports rst_core_n]
