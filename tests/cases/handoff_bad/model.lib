library (llc_bank_a0_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("llc_bank") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("rs_req_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20"); }
        fall_constraint(scalar) { values("20"); }
      }
    }
    pin("rs_req_ready") {
      direction : output;
      capacitance : 0.5;
    }
  }
}
