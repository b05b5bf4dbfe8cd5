/* Timing model cut off inside the first timing group of apb_psel */
/* expect: syntax error */
library (ctv_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell (ctv) {
    area : 90105.8;
    pin ("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.52;
    }
    pin ("apb_psel") {
      direction : input;
      capacitance : 0.61;
      timing () {
        related_pin : "pclk";
        timing_type : setup_rising;
