/* Liberty view with a misspelt timing type */
library (salina_rb6_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell (salina_rb6) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.2;
    }
    pin (shw_in_valid) {
      direction : input;
      capacitance : 0.006;
      timing () {
        related_pin : "clk";
        timing_type : setup_risin;
        rise_constraint (scalar) {
          values ("1.1");
        }
        fall_constraint (scalar) {
          values ("1.1");
        }
      }
    }
  }
}
