library (tiny) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("tiny") {
    area : 50.0;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("q") {
      direction : output;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2) {
          values("100,120", \
                 "110,130");
        }
        cell_fall(delay_2) {
          values("95,115", \
                 "105,125");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2) {
          values("150,170", \
                 "160,180");
        }
        cell_fall(delay_2) {
          values("140,160", \
                 "150,170");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        capacitance : 0.9;
      }
      pin("d[0]") {
        direction : input;
        capacitance : 0.9;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2) {
            values("31,36", \
                   "33,38");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2) {
            values("11,9", \
                   "13,11");
          }
        }
      }
    }
  }
}
