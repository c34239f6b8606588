/* ===================================================================== */
/* process_monitor_slow_1p08V_125C.lib   process monitor timing view */
/* ===================================================================== */
/* Written by process_monitor_liberty.tcl. Gated ring oscillator and
   counter after "Design and Implementation of a Time-to-Digital
   Converter for digital Silicon Photomultipliers", sections 3.4 and 3.7. */

library (process_monitor_slow_1p08V_125C) {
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
  nom_temperature : 125;
  nom_voltage : 1.08;
  voltage_map (VDD_MON, 1.08);
  voltage_map (VSS, 0);
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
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
    cell_leakage_power : 432000000;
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
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (monitor_delay) {
          values ( \
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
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
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        rise_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
        cell_fall (monitor_delay) {
          values ( \
            "0.4390, 0.4780, 0.6340, 1.2060", \
            "0.4570, 0.4960, 0.6520, 1.2240", \
            "0.5290, 0.5680, 0.7240, 1.2960", \
            "0.6730, 0.7120, 0.8680, 1.4400");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
      }
      timing () {
        related_pin : "enable";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_fall (monitor_delay) {
          values ( \
            "0.8380, 0.8770, 1.0330, 1.6050", \
            "0.9130, 0.9520, 1.1080, 1.6800", \
            "1.2130, 1.2520, 1.4080, 1.9800", \
            "1.8130, 1.8520, 2.0080, 2.5800");
        }
        fall_transition (monitor_delay) {
          values ( \
            "0.0900, 0.1770, 0.5250, 1.8010", \
            "0.0930, 0.1800, 0.5280, 1.8040", \
            "0.1050, 0.1920, 0.5400, 1.8160", \
            "0.1290, 0.2160, 0.5640, 1.8400");
        }
      }
    }
  }
}
