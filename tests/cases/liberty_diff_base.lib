/* Test model for scripts/liberty_diff.py. The clock to output of out is
   100 + 0.5 x slew + 4 x port load (ps, ps, fF) and its transition 10 + 3 x port load,
   where the port load is the index less the pin capacitance. */
library (liberty_diff_base) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay_3x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10,40,160");
    index_2("2,18");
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
        cell_rise(delay_3x2) {
 values("105,169",\
 "120,184",\
 "180,244");
        }
        rise_transition(load_2) {
 values("10,58");
        }
      }
    }
  }
}
