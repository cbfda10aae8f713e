library (psc_port_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  lu_table_template (slew_table) {
    variable_1 : input_net_transition;
    index_1 ("0,20,80");
  }
  cell (psc_port) {
    area : 17613.6;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 4.7;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (slew_table) {
          values ("280,282,290");
        }
        cell_fall (slew_table) {
          values ("290,292,300");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (slew_table) {
          values ("330,332,340");
        }
        cell_fall (slew_table) {
          values ("340,342,350");
        }
      }
    }
  }
}
