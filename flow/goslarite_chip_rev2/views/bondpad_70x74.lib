library (bondpad_70x74) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  nom_process : 1.0 ;
  nom_temperature : 25.0 ;
  nom_voltage : 1.2 ;

  /* release 2.0's bond pad, the kit's with exit metal, is metal alone: one pin, taken as an input as the kit's bond pad's is, and no arcs */
  cell (bondpad_70x74) {
    area : 5180.0 ;
    dont_touch : true ;
    dont_use : true ;
    pin (pad) {
      direction : input ;
      capacitance : 0.0 ;
    }
  }
}
