/* ===================================================================== */
/* process_monitor_typ_1p20V_25C.lib   process monitor timing view */
/* ===================================================================== */
/* Written by process_monitor_liberty.tcl. Gated ring oscillator and
   counter after "Design and Implementation of a Time-to-Digital
   Converter for digital Silicon Photomultipliers", sections 3.4 and 3.7. */

library (process_monitor_typ_1p20V_25C) {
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
  nom_temperature : 25;
  nom_voltage : 1.20;
  voltage_map (VDD_MON, 1.20);
  voltage_map (VSS, 0);
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.20;
  }
  default_operating_conditions : typ_1p20V_25C;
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
    cell_leakage_power : 480000000;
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
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (monitor_delay) {
          values ( \
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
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
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.2722, 0.2964, 0.3931, 0.7477", \
            "0.2833, 0.3075, 0.4042, 0.7589", \
            "0.3280, 0.3522, 0.4489, 0.8035", \
            "0.4173, 0.4414, 0.5382, 0.8928");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall (monitor_delay) {
          values ( \
            "0.5196, 0.5437, 0.6405, 0.9951", \
            "0.5661, 0.5902, 0.6870, 1.0416", \
            "0.7521, 0.7762, 0.8730, 1.2276", \
            "1.1241, 1.1482, 1.2450, 1.5996");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0558, 0.1097, 0.3255, 1.1166", \
            "0.0577, 0.1116, 0.3274, 1.1185", \
            "0.0651, 0.1190, 0.3348, 1.1259", \
            "0.0800, 0.1339, 0.3497, 1.1408");
        }
      }
    }
  }
}
