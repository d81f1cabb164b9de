library (view_block_ff) {
  comment                        : "A nominal model in the form that write_timing_model gives, for the view_ocv tests";
  delay_model                    : table_lookup;
  time_unit                      : 1ps;
  capacitive_load_unit (1,ff);
  nom_voltage                    : 0.77;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("5.00000,  10.00000,  20.00000");
  }
  cell ("view_block") {
    pin("clk_fab") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("150.00000");
        }
      }
    }
    pin("fab_valid") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_fab";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("120.00000");
        }
        fall_constraint(scalar) {
          values("130.00000");
        }
      }
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-60.00000");
        }
        fall_constraint(scalar) {
          values("-30.00000");
        }
      }
    }
    pin("rst_fab_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk_fab";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-100.00000");
        }
        fall_constraint(scalar) {
          values("-90.00000");
        }
      }
      timing() {
        related_pin : "clk_link";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-50.00000");
        }
        fall_constraint(scalar) {
          values("-40.00000");
        }
      }
    }
    pin("fab_ready") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk_fab";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("5.00000,  10.00000,  20.00000");
          values("250.00000,260.00000,280.00000");
        }
        rise_transition(template_1) {
          index_1("5.00000,  10.00000,  20.00000");
          values("10.00000,20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("5.00000,  10.00000,  20.00000");
          values("252.00000,262.00000,282.00000");
        }
        fall_transition(template_1) {
          index_1("5.00000,  10.00000,  20.00000");
          values("9.00000,18.00000,36.00000");
        }
      }
    }
  }
}
