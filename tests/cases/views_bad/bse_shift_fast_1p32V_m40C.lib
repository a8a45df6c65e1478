library (bse_fast_1p32V_m40C) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.32;
  cell (bse) {
    pin("a_in") {
      direction : input;
      capacitance : 0.002;
    }
    bus("b_out") {
      direction : output;
      pin("b_out[0]") {
        direction : output;
      }
    }
  }
}
