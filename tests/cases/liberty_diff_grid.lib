/* Test model for scripts/liberty_diff.py, against liberty_diff_base.lib. The same planes on
   other grids, with a pin capacitance of 0.5 fF: the clock to output holds 2 slews by 3 loads
   where the base holds 3 by 2, and its last load point (24 fF on the port) lies beyond the
   base's 16 fF. At equal port loads every value equals the base's. */
library (liberty_diff_grid) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,160");
    index_2("0.5,4.5,24.5");
  }
  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5,8.5,16.5");
  }
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10,100");
    index_2("10,100");
  }
  cell (egc) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("500");
        }
      }
    }
    pin("in") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("20,25",\
 "15,20");
        }
      }
    }
    pin("out") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
 values("105,121,201",\
 "180,196,276");
        }
        rise_transition(load_3) {
 values("10,34,58");
        }
      }
    }
  }
}
