library (tsense_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.70);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  lu_table_template (tsense_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 320");
    index_2 ("0.5, 5, 40");
  }
  lu_table_template (tsense_constraint) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("10, 320");
    index_2 ("10, 320");
  }
  type (tsense_code) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (tsense_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (tsense) {
    area : 432;
    dont_touch : true;
    interface_timing : true;
    cell_leakage_power : 1001000000;
    leakage_power () {
      related_pg_pin : VDD;
      value : 1001000000;
    }
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      min_pulse_width_high : 4000;
      min_pulse_width_low : 4000;
    }
    pin (en) {
      direction : input;
      capacitance : 0.8;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("2000, 2000", "2020, 2020");
        }
        fall_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("2000, 2000", "2020, 2020");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("100, 100", "120, 120");
        }
        fall_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("100, 100", "120, 120");
        }
      }
    }
    bus (trim) {
      bus_type : tsense_trim;
      direction : input;
      capacitance : 0.8;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("2000, 2000", "2020, 2020");
        }
        fall_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("2000, 2000", "2020, 2020");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("100, 100", "120, 120");
        }
        fall_constraint (tsense_constraint) {
          index_1 ("10, 320");
          index_2 ("10, 320");
          values ("100, 100", "120, 120");
        }
      }
    }
    pin (strobe) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("2550, 2570, 2700", "2580, 2600, 2730");
        }
        cell_fall (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("2550, 2570, 2700", "2580, 2600, 2730");
        }
        rise_transition (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("12, 30, 180", "12, 30, 180");
        }
        fall_transition (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("12, 30, 180", "12, 30, 180");
        }
      }
    }
    bus (code) {
      bus_type : tsense_code;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("2550, 2570, 2700", "2580, 2600, 2730");
        }
        cell_fall (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("2550, 2570, 2700", "2580, 2600, 2730");
        }
        rise_transition (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("12, 30, 180", "12, 30, 180");
        }
        fall_transition (tsense_delay) {
          index_1 ("10, 320");
          index_2 ("0.5, 5, 40");
          values ("12, 30, 180", "12, 30, 180");
        }
      }
    }
  }
}
