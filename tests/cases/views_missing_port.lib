library (qm_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("csr_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("qm") {
    area : 25909.608;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    bus("csr_addr") {
      bus_type : csr_addr;
      direction : input;
      capacitance : 0.0000;
    pin("csr_addr[1]") {
      direction : input;
      capacitance : 1.6011;
    }
    pin("csr_addr[0]") {
      direction : input;
      capacitance : 1.5983;
    }
    }
    pin("deq0_valid") {
      direction : input;
      capacitance : 0.9121;
    }
    pin("enq0_valid") {
      direction : input;
      capacitance : 0.8842;
    }
    pin("rsp0_valid") {
      direction : output;
      capacitance : 0.1441;
    }
  }
}
