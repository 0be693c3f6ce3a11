library (asap7sc7p5t_OA_LVT_TT_nldm_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.7;
  cell (OAI21xp33_ASAP7_75t_L) {
    area : 0.05832;
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !A2) + (!B)";
    }
  }
  cell (OAI22xp33_ASAP7_75t_L) {
    area : 0.0729;
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!A1 * !A2) + (!B1 * !B2)";
    }
  }
}
