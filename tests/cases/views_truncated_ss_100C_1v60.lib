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
