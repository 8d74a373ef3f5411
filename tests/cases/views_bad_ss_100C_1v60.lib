library (magpie_l2_ss_100C_1v60) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  nom_process                    : 1.0;
  nom_temperature                : 100.0;
  nom_voltage                    : 1.60;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00050,  0.02442,  1.19248");
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("magpie_l2") {
    area : 4958423.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0302;
    }
    pin("core_req_ready") {
      direction : output;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00050,  0.02442,  1.19248");
          values("7.8,7.900,10.800");
        }
        cell_fall(template_1) {
          index_1("0.00050,  0.02442,  1.19248");
          values("7.8,7.900,10.800");
        }
      }
    }
    pin("core_req_valid") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.997");
        }
        fall_constraint(scalar) {
          values("0.997");
        }
      }
    }
    pin("fab_req_valid") {
      direction : output;
      capacitance : 0.0030;
    }
    pin("fab_rsp_valid") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("3.1");
        }
        fall_constraint(scalar) {
          values("3.1");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.4");
        }
        fall_constraint(scalar) {
          values("0.4");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0030;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0030;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("3.25");
        }
        fall_constraint(scalar) {
          values("3.25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("8.27");
        }
        fall_constraint(scalar) {
          values("8.27");
        }
      }
    }
    pin("VPWR") {
      direction : input;
      capacitance : 0.0000;
    }
    pg_pin("VGND") {
      voltage_name : "VGND";
      pg_type : primary_ground;
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      pin("scan_out[1]") {
        direction : output;
        capacitance : 0.0030;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00050,  0.02442,  1.19248");
            values("7.0,7.100,10.000");
          }
          cell_fall(template_1) {
            index_1("0.00050,  0.02442,  1.19248");
            values("7.0,7.100,10.000");
          }
        }
      }
      pin("scan_out[0]") {
        direction : output;
        capacitance : 0.0030;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            index_1("0.00050,  0.02442,  1.19248");
            values("7.1,7.200,10.100");
          }
          cell_fall(template_1) {
            index_1("0.00050,  0.02442,  1.19248");
            values("7.1,7.200,10.100");
          }
        }
      }
    }
  }
}
