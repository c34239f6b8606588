/* ===================================================================== */
/* process_monitor_fast_1p32V_m40C.lib   process monitor timing view */
/* ===================================================================== */
/* Written by process_monitor_liberty.tcl. Gated ring oscillator and
   counter after "Design and Implementation of a Time-to-Digital
   Converter for digital Silicon Photomultipliers", sections 3.4 and 3.7. */

library (process_monitor_fast_1p32V_m40C) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  voltage_map (VDD_MON, 1.32);
  voltage_map (VSS, 0);
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
  type (count_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }
  lu_table_template (monitor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.05, 0.2, 0.8, 2.0");
    index_2 ("0.005, 0.02, 0.08, 0.3");
  }

  cell (process_monitor) {
    area : 10800;
    dont_touch : true;
    dont_use : true;
    is_macro_cell : true;
    cell_leakage_power : 528000000;
    pg_pin (VDD_MON) {
      voltage_name : VDD_MON;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (gate) {
      direction : input;
      related_power_pin : VDD_MON;
      related_ground_pin : VSS;
      capacitance : 0.004;
      max_transition : 1.5;
    }
    pin (enable) {
      direction : input;
      related_power_pin : VDD_MON;
      related_ground_pin : VSS;
      capacitance : 0.004;
      max_transition : 1.5;
    }
    pin (done) {
      direction : output;
      related_power_pin : VDD_MON;
      related_ground_pin : VSS;
      max_capacitance : 0.3;
      timing () {
        related_pin : "gate";
        timing_sense : negative_unate;
        timing_type : combinational;
        cell_rise (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
      }
    }
    bus (count) {
      bus_type : count_bus;
      direction : output;
      related_power_pin : VDD_MON;
      related_ground_pin : VSS;
      max_capacitance : 0.3;
      timing () {
        related_pin : "gate";
        timing_sense : non_unate;
        timing_type : combinational;
        cell_rise (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.1888, 0.2055, 0.2726, 0.5186", \
            "0.1965, 0.2133, 0.2804, 0.5263", \
            "0.2275, 0.2442, 0.3113, 0.5573", \
            "0.2894, 0.3062, 0.3732, 0.6192");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall (monitor_delay) {
          values ( \
            "0.3603, 0.3771, 0.4442, 0.6901", \
            "0.3926, 0.4094, 0.4764, 0.7224", \
            "0.5216, 0.5384, 0.6054, 0.8514", \
            "0.7796, 0.7964, 0.8634, 1.1094");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0387, 0.0761, 0.2257, 0.7744", \
            "0.0400, 0.0774, 0.2270, 0.7757", \
            "0.0451, 0.0826, 0.2322, 0.7809", \
            "0.0555, 0.0929, 0.2425, 0.7912");
        }
      }
    }
  }
}
