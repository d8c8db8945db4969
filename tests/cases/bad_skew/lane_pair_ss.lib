/* Partition timing view without its clock tree insertion tables */
library (lane_pair) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (lane_pair) {
    area : 1.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
  }
}
