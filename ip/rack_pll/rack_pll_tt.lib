/* rack_pll at the typical corner (0.70 V, 25 C). The pins carry only the limits of the data sheet, and no arc links REF to CLK. */
library (rack_pll_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.70;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.70;
  }
  default_operating_conditions : PVT_0P7V_25C;
  voltage_map (VDDPLL, 0.70);
  voltage_map (VSSPLL, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  cell (rack_pll) {
    area : 1200;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    /* 4 mA from VDDPLL */
    cell_leakage_power : 2800000000;
    leakage_power () {
      value : 2800000000;
      related_pg_pin : VDDPLL;
    }
    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name : VSSPLL;
      pg_type : primary_ground;
    }
    pin (REF) {
      direction : input;
      clock : true;
      max_transition : 30;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (EN) {
      direction : input;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (CLK) {
      direction : output;
      max_capacitance : 12;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (LOCK) {
      direction : output;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
  }
}
