library (exc_dac) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, pf);
  bus_naming_style : "%s[%d]";
  nom_process : 1.0;
  nom_voltage : 1.8;
  nom_temperature : 25.0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;

  type (sample) {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
    downto : true;
  }

  cell (exc_dac) {
    area : 0;
    dont_use : true;
    dont_touch : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }

    /* every data input loads the net with the 10 fF that exc_core's constraints put on its outputs */
    bus (dac_i) {
      bus_type : sample;
      direction : input;
      capacitance : 0.010;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("4.2"); }
        fall_constraint (scalar) { values ("4.2"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.6"); }
        fall_constraint (scalar) { values ("0.6"); }
      }
    }

    bus (dac_q) {
      bus_type : sample;
      direction : input;
      capacitance : 0.010;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("4.2"); }
        fall_constraint (scalar) { values ("4.2"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.6"); }
        fall_constraint (scalar) { values ("0.6"); }
      }
    }

    pin (dac_strobe) {
      direction : input;
      capacitance : 0.010;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("4.2"); }
        fall_constraint (scalar) { values ("4.2"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.6"); }
        fall_constraint (scalar) { values ("0.6"); }
      }
    }
  }
}
