library (handoff_case_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  capacitive_load_unit (1,ff);
  nom_voltage : 0.63;

  lu_table_template(load_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2,8");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("handoff_case") {
    area : 2.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        capacitance : 0.4;
      }
      pin("d[0]") {
        direction : input;
        capacitance : 0.4;
      }
    }
    pin("q") {
      direction : output;
      max_capacitance : 8;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load_3) {
 values("90,100,130");
        }
        cell_fall(load_3) {
 values("80,90,120");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_3) {
 values("100,110,140");
        }
        cell_fall(load_3) {
 values("90,100,130");
        }
      }
    }
  }
}
