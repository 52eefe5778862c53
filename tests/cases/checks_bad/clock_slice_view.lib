library (force_slice_clock_pin) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  cell (force_slice) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
  }
}
