library (frcc_ff_n40C_1v95) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.95;
  voltage_map("VDD", 1.95);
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
          values("0.280,0.330", \
                 "0.260,0.310");
        }
        fall_constraint(constraint) {
          values("0.280,0.330", \
                 "0.260,0.310");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
        fall_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
      }
    }
    pin("dma_in_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk_sys";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.280,0.330", \
                 "0.260,0.310");
        }
        fall_constraint(constraint) {
          values("0.280,0.330", \
                 "0.260,0.310");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
        fall_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
      }
    }
    pin("dma_in_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk_sys";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("0.280,0.330", \
                 "0.260,0.310");
        }
        fall_constraint(constraint) {
          values("0.280,0.330", \
                 "0.260,0.310");
        }
      }
      timing() {
        related_pin : "clk_sys";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
        fall_constraint(constraint) {
          values("0.070,0.120", \
                 "0.050,0.100");
        }
      }
    }
    pin("dma_out_valid") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.000,4.800", \
                 "3.100,4.900");
        }
        cell_fall(delay) {
          values("2.970,4.770", \
                 "3.070,4.870");
        }
      }
    }
    pin("dma_out_data[1]") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.000,4.800", \
                 "3.100,4.900");
        }
        cell_fall(delay) {
          values("2.970,4.770", \
                 "3.070,4.870");
        }
      }
    }
    pin("dma_out_data[0]") {
      direction : output;
      timing() {
        related_pin : "clk_sys";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("3.000,4.800", \
                 "3.100,4.900");
        }
        cell_fall(delay) {
          values("2.970,4.770", \
                 "3.070,4.870");
        }
      }
    }
  }
}
