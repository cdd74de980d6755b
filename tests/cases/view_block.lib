library (view_block_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,22");
  }
  cell ("view_block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("120,130", "110,120");
        }
        fall_constraint(constraint_2x2) {
          values("100,110", "90,100");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("40,30", "50,40");
        }
        fall_constraint(constraint_2x2) {
          values("45,35", "55,45");
        }
      }
    }
    }
    pin("data_out") {
      direction : output;
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
          values("300,400", "320,420");
        }
        cell_fall(delay_2x2) {
          values("310,410", "330,430");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
          values("350,450", "370,470");
        }
        cell_fall(delay_2x2) {
          values("340,440", "360,460");
        }
      }
    }
  }
}
