/* Model of a broken hand-off at SS: clk lacks its clock attribute */
library (views_bad_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  cell (views_bad) {
    area : 100;
    pin (a) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("12"); }
        fall_constraint (scalar) { values ("12"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("4"); }
        fall_constraint (scalar) { values ("4"); }
      }
    }
    pin (clk) {
      direction : input;
      capacitance : 0.8;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("55"); }
        cell_fall (scalar) { values ("50"); }
        rise_transition (scalar) { values ("12"); }
        fall_transition (scalar) { values ("10"); }
      }
    }
  }
}
