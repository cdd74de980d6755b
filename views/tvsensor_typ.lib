library (tvsensor_typ) {
  technology (cmos);
  delay_model : table_lookup;
  revision : 1.0;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pf);

  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;
  default_inout_pin_cap : 0;

  lu_table_template (tvsensor_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.005, 0.320");
    index_2 ("0.001, 0.046");
  }
  lu_table_template (tvsensor_slew) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.046");
  }
  lu_table_template (tvsensor_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.005, 0.320");
    index_2 ("0.005, 0.320");
  }

  type (tvsensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (tvsensor_sel) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (tvsensor_temp) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (tvsensor_volt) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (tvsensor) {
    area : 576.000;
    interface_timing : true;
    cell_leakage_power : 1500.000;

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.001;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.0005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
      }
    }
    bus (TRIM) {
      bus_type : tvsensor_trim;
      direction : input;
      capacitance : 0.0005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
      }
    }
    bus (SEL) {
      bus_type : tvsensor_sel;
      direction : input;
      capacitance : 0.0005;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.800, 0.800", "0.800, 0.800");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
        fall_constraint (tvsensor_constraint) {
          values ("0.300, 0.300", "0.300, 0.300");
        }
      }
    }
    bus (TEMP) {
      bus_type : tvsensor_temp;
      direction : output;
      max_capacitance : 0.046;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        cell_fall (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        rise_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
        fall_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
      }
    }
    bus (VOLT) {
      bus_type : tvsensor_volt;
      direction : output;
      max_capacitance : 0.046;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        cell_fall (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        rise_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
        fall_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
      }
    }
    pin (VALID) {
      direction : output;
      max_capacitance : 0.046;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        cell_fall (tvsensor_delay) {
          values ("0.600, 0.600", "0.600, 0.600");
        }
        rise_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
        fall_transition (tvsensor_slew) {
          values ("0.014, 0.108");
        }
      }
    }
  }
}
