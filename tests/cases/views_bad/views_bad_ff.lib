/* Model of a broken hand-off at FF, cut off inside its first pin */
library (views_bad_ff) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  cell (views_bad) {
    area : 100;
    pin (a) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
