# =====================================================================
# power_grid.tcl   rails, straps and the bank grid
# =====================================================================

set stage_input build/fec_lane/spares.odb
source flow/load.tcl

# ---------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------
# The TopMetal1 straps are the lane's supply pins, which the top joins from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $metal5_width    -pitch $metal5_pitch    -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
pdngen

# ---------------------------------------------------------------------
# Bank grid
# ---------------------------------------------------------------------
# A turned bank has its Metal4 supply pins running east to west, under the
# core grid's TopMetal1 straps. The bank grid is built in a second pass, so
# that the core straps run on over the banks and the bank grid drops stacked
# vias from them onto every pin it crosses.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/grid.odb
