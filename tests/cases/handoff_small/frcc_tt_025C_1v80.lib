library (frcc_tt_025C_1v80) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;
  voltage_map("VDD", 1.80);
  voltage_map("VSS", 0.00);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.5");
    index_2("0.001,0.1");
  }
  cell ("frcc") {
    pin("clk_sys") {
      direction : input;
      clock : true;
    }
    pin("dma_in_valid") {
      direction : input;
      timing() {
        related_pin : "clk_sys";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
        fall_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
        fall_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
      }
    }
    pin("dma_in_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk_sys";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
        fall_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
        fall_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
      }
    }
    pin("dma_in_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_sys";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
        fall_constraint(constraint) {
          values("0.400,0.450", \
                 "0.380,0.430");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
        fall_constraint(constraint) {
          values("0.100,0.150", \
                 "0.080,0.130");
        }
      }
    }
    pin("dma_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.000,3.200", \
                 "2.100,3.300");
        }
        cell_fall(delay) {
          values("1.970,3.170", \
                 "2.070,3.270");
        }
      }
    }
    pin("dma_out_data[1]") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.000,3.200", \
                 "2.100,3.300");
        }
        cell_fall(delay) {
          values("1.970,3.170", \
                 "2.070,3.270");
        }
      }
    }
    pin("dma_out_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("2.000,3.200", \
                 "2.100,3.300");
        }
        cell_fall(delay) {
          values("1.970,3.170", \
                 "2.070,3.270");
        }
      }
    }
  }
}
