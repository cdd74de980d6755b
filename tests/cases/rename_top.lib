library (block_top_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("block_top") {
    area : 200.0;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
  }
}
