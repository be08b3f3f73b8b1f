/* EXPECTED FAILURE */
/* The partition's SS view cut down to two pins, one with a direction the reader does not know, */
/* as a timing model written from a broken session would be. */
/* expect: unknown port direction */
/* expect: pins differ */
library (lbs_port_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  cell ("lbs_port") {
    area : 5697.5;
    pin ("core_clk") {
      direction : input;
      capacitance : 1.0;
    }
    pin ("rb_valid") {
      direction : inputs;
      capacitance : 1.0;
    }
  }
}
