library (flat_case_block_optimistic) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_voltage : 1.08;
  nom_temperature : 125.0;
  default_max_transition : 1.0;

  /* The block's registers drawn as if its inputs needed no setup and its
     output switched at once */
  cell (flat_case_block) {
    area : 100.0;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.5"); }
        fall_constraint (scalar) { values ("-0.5"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("-0.5"); }
        fall_constraint (scalar) { values ("-0.5"); }
      }
    }
    pin (data_out) {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.01"); }
        rise_transition (scalar) { values ("0.01"); }
        cell_fall (scalar) { values ("0.01"); }
        fall_transition (scalar) { values ("0.01"); }
      }
    }
  }
}
