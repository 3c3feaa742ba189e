/* Liberty view whose pin "ready" has no direction, which the release check must refuse */
library (tsurugi_pss_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (tsurugi_pss) {
    area : 39485.381;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (ready) {
      capacitance : 0.6;
    }
  }
}
