library (exc_adc_early) {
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

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0, 0.05");
  }

  type (sample) {
    base_type : array;
    data_type : bit;
    bit_width : 14;
    bit_from : 13;
    bit_to : 0;
    downto : true;
  }

  cell (exc_adc) {
    area : 0;
    dont_use : true;
    dont_touch : true;

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }

    bus (adc_data) {
      bus_type : sample;
      direction : output;
      max_capacitance : 0.05;
      /* The earliest valid data after the clock edge, read with -min beside
         exc_adc_late.lib. The drive is the same as there. */
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (output_load) { values ("0.5, 0.69"); }
        cell_fall (output_load) { values ("0.5, 0.675"); }
        rise_transition (output_load) { values ("0.020, 0.170"); }
        fall_transition (output_load) { values ("0.022, 0.132"); }
      }
    }
  }
}
