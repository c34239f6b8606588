# =====================================================================
# process_monitor_liberty.tcl   writes the monitor's Liberty views
# =====================================================================
#
# Run with tclsh from this folder. The gate arcs give the output stage
# only, because done and count change long after gate falls and reach
# clk_core through a synchronizer. Falling enable clears count on the edge
# that captures it at the top, so that arc also carries the counter's clear
# and is timed for hold.

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------

# name                 volts  temperature  delay scale
set corners {
  slow_1p08V_125C      1.08   125          1.00
  typ_1p20V_25C        1.20   25           0.62
  fast_1p32V_m40C      1.32   -40          0.43
}

# VDD_MON current in amperes
set supply_current 0.4e-3

# ---------------------------------------------------------------------
# Table axes and delay model
# ---------------------------------------------------------------------

set slews {0.05 0.2 0.8 2.0}
set loads {0.005 0.02 0.08 0.3}

# intrinsic, per ns of input slew, per pF of load (ns at the slow corner)
set delay_model      {0.42 0.12 2.6}
set transition_model {0.06 0.02 5.8}
# clear: kit's sg13g2_dfrbp_1 RESET_B to Q (0.38 ns, 0.5 ns/ns) ahead of the output stage
set clear_model      {0.80 0.50 2.6}

proc table {model scale} {
  lassign $model intrinsic slope load_factor
  set rows {}
  foreach slew $::slews {
    set row {}
    foreach load $::loads {
      lappend row [format %.4f [expr {$scale * ($intrinsic + $slope * $slew + $load_factor * $load)}]]
    }
    lappend rows "\"[join $row {, }]\""
  }
  return [join $rows ", \\\n            "]
}

proc arc {related sense edges scale {delay_model ""}} {
  if {$delay_model eq ""} {
    set delay_model $::delay_model
  }
  set text "      timing () {\n"
  append text "        related_pin : \"$related\";\n"
  append text "        timing_sense : $sense;\n"
  append text "        timing_type : combinational;\n"
  foreach edge $edges {
    append text "        cell_$edge (monitor_delay) {\n"
    append text "          values ( \\\n            [table $delay_model $scale]);\n"
    append text "        }\n"
    append text "        ${edge}_transition (monitor_delay) {\n"
    append text "          values ( \\\n            [table $::transition_model $scale]);\n"
    append text "        }\n"
  }
  append text "      }\n"
  return $text
}

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------

foreach {corner volts temperature scale} $corners {
  set name process_monitor_$corner
  set file [open $name.lib w]

  puts $file "/* ===================================================================== */"
  puts $file "/* $name.lib   process monitor timing view */"
  puts $file "/* ===================================================================== */"
  puts $file "/* Written by process_monitor_liberty.tcl. Gated ring oscillator and"
  puts $file "   counter after \"Design and Implementation of a Time-to-Digital"
  puts $file "   Converter for digital Silicon Photomultipliers\", sections 3.4 and 3.7. */"
  puts $file ""
  puts $file "library ($name) {"
  puts $file "  delay_model : table_lookup;"
  puts $file "  capacitive_load_unit (1, pf);"
  puts $file "  current_unit : \"1uA\";"
  puts $file "  leakage_power_unit : \"1pW\";"
  puts $file "  pulling_resistance_unit : \"1kohm\";"
  puts $file "  time_unit : \"1ns\";"
  puts $file "  voltage_unit : \"1V\";"
  puts $file "  input_threshold_pct_fall : 50;"
  puts $file "  input_threshold_pct_rise : 50;"
  puts $file "  output_threshold_pct_fall : 50;"
  puts $file "  output_threshold_pct_rise : 50;"
  puts $file "  slew_lower_threshold_pct_fall : 20;"
  puts $file "  slew_lower_threshold_pct_rise : 20;"
  puts $file "  slew_upper_threshold_pct_fall : 80;"
  puts $file "  slew_upper_threshold_pct_rise : 80;"
  puts $file "  slew_derate_from_library : 1;"
  puts $file "  nom_process : 1;"
  puts $file "  nom_temperature : $temperature;"
  puts $file "  nom_voltage : $volts;"
  puts $file "  voltage_map (VDD_MON, $volts);"
  puts $file "  voltage_map (VSS, 0);"
  puts $file "  operating_conditions ($corner) {"
  puts $file "    process : 1;"
  puts $file "    temperature : $temperature;"
  puts $file "    voltage : $volts;"
  puts $file "  }"
  puts $file "  default_operating_conditions : $corner;"
  puts $file "  type (count_bus) {"
  puts $file "    base_type : array;"
  puts $file "    data_type : bit;"
  puts $file "    bit_width : 16;"
  puts $file "    bit_from : 15;"
  puts $file "    bit_to : 0;"
  puts $file "    downto : true;"
  puts $file "  }"
  puts $file "  lu_table_template (monitor_delay) {"
  puts $file "    variable_1 : input_net_transition;"
  puts $file "    variable_2 : total_output_net_capacitance;"
  puts $file "    index_1 (\"[join $slews {, }]\");"
  puts $file "    index_2 (\"[join $loads {, }]\");"
  puts $file "  }"
  puts $file ""
  puts $file "  cell (process_monitor) {"
  puts $file "    area : 10800;"
  puts $file "    dont_touch : true;"
  puts $file "    dont_use : true;"
  puts $file "    is_macro_cell : true;"
  # The oscillator and counter draw 0.4 mA from VDD_MON, taken as static.
  puts $file "    cell_leakage_power : [format %.0f [expr {$supply_current * $volts / 1e-12}]];"
  puts $file "    pg_pin (VDD_MON) {"
  puts $file "      voltage_name : VDD_MON;"
  puts $file "      pg_type : primary_power;"
  puts $file "    }"
  puts $file "    pg_pin (VSS) {"
  puts $file "      voltage_name : VSS;"
  puts $file "      pg_type : primary_ground;"
  puts $file "    }"

  foreach input {gate enable} {
    puts $file "    pin ($input) {"
    puts $file "      direction : input;"
    puts $file "      related_power_pin : VDD_MON;"
    puts $file "      related_ground_pin : VSS;"
    puts $file "      capacitance : 0.004;"
    puts $file "      max_transition : 1.5;"
    puts $file "    }"
  }

  puts $file "    pin (done) {"
  puts $file "      direction : output;"
  puts $file "      related_power_pin : VDD_MON;"
  puts $file "      related_ground_pin : VSS;"
  puts $file "      max_capacitance : 0.3;"
  puts -nonewline $file [arc gate negative_unate {rise fall} $scale]
  puts -nonewline $file [arc enable positive_unate {rise fall} $scale]
  puts $file "    }"

  puts $file "    bus (count) {"
  puts $file "      bus_type : count_bus;"
  puts $file "      direction : output;"
  puts $file "      related_power_pin : VDD_MON;"
  puts $file "      related_ground_pin : VSS;"
  puts $file "      max_capacitance : 0.3;"
  puts -nonewline $file [arc gate non_unate {rise fall} $scale]
  # enable low clears the counter, as an active-low reset does
  puts -nonewline $file [arc enable positive_unate {fall} $scale $clear_model]
  puts $file "    }"

  puts $file "  }"
  puts $file "}"
  close $file
}
