library (thermal_droop_sensor_SS) {
  comment : "thermal and droop sensor, timing from its data sheet, slow corner";
  delay_model : table_lookup;
  revision : 1.0;

  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);

  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  voltage_map (VDD, 0.63);
  voltage_map (AVDD, 0.70);
  voltage_map (VSS, 0);

  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;

  type (bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (bus_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_droop_sensor) {
    area : 140;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (AVDD) {
      voltage_name : AVDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* analog core: 0.4 mA from AVDD at 0.7 V */
    cell_leakage_power : 280000000;
    leakage_power () {
      related_pg_pin : AVDD;
      value : 280000000;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 2.0;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (EN) {
      direction : input;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1000");
        }
        fall_constraint (scalar) {
          values ("1000");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("500");
        }
        fall_constraint (scalar) {
          values ("500");
        }
      }
    }

    bus (TRIM) {
      bus_type : bus_6;
      direction : input;
      capacitance : 1.5;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1000");
        }
        fall_constraint (scalar) {
          values ("1000");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("500");
        }
        fall_constraint (scalar) {
          values ("500");
        }
      }
    }

    /* the data sheet gives only the launch window, 400 ps to 2500 ps after CLK rises */
    /* rising codes carry its late end and falling codes its early end, so setup and hold both see the worst case */
    bus (CODE) {
      bus_type : bus_10;
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("2500");
        }
        cell_fall (scalar) {
          values ("400");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }
  }
}
