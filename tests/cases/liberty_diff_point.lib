/* Test model for scripts/liberty_diff.py, against liberty_diff_base.lib. The same arcs with an
   extra load point at a port load of 8 fF, where the clock to output at a 40 ps slew is 6 ps
   above the base's plane. The transition at 16 fF is 4.9 ps above it, within a 5 ps tolerance. */
library (liberty_diff_point) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_3x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,40,160");
    index_2("2,10,18");
  }
  lu_table_template(load_2) {
    variable_1 : total_output_net_capacitance;
    index_1("2,18");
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
      capacitance : 2.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_3x3) {
 values("105,137,169",\
 "120,158,184",\
 "180,212,244");
        }
        rise_transition(load_2) {
 values("10,62.9");
        }
      }
    }
  }
}
