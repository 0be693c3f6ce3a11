library(test_macro) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    nom_process : 1;
    nom_temperature : 25.000;
    nom_voltage : 0.7;
    default_cell_leakage_power : 0;
    lu_table_template(delay_template) {
        variable_1 : input_net_transition;
        variable_2 : total_output_net_capacitance;
        index_1 ("0.01, 0.2");
        index_2 ("0.01, 0.2");
    }
    lu_table_template(constraint_template) {
        variable_1 : related_pin_transition;
        variable_2 : constrained_pin_transition;
        index_1 ("0.01, 0.2");
        index_2 ("0.01, 0.2");
    }
    power_lut_template(energy_template) {
        variable_1 : input_transition_time;
        index_1 ("0.01, 0.2");
    }
cell(test_macro) {
    area : 100.0;
    interface_timing : true;
    pin(clk) {
        direction : input;
        capacitance : 0.02;
        clock : true;
        internal_power(){
            rise_power(energy_template) {
                index_1 ("0.01, 0.2");
                values ("1.0, 1.0")
            }
            fall_power(energy_template) {
                index_1 ("0.01, 0.2");
                values ("1.0, 1.0")
            }
        }
    }
    pin(data_in) {
        direction : input;
        capacitance : 0.005;
        timing() {
            related_pin : clk;
            timing_type : setup_rising;
            rise_constraint(constraint_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.05, 0.05", "0.05, 0.05")
            }
            fall_constraint(constraint_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.05, 0.05", "0.05, 0.05")
            }
        }
    }
    pin(data_out) {
        direction : output;
        max_capacitance : 0.5;
        timing() {
            related_pin : clk;
            timing_type : rising_edge;
            cell_rise(delay_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.1, 0.12", "0.11, 0.13")
            }
            cell_fall(delay_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.1, 0.12", "0.11, 0.13")
            }
            rise_transition(delay_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.02, 0.04", "0.02, 0.04")
            }
            fall_transition(delay_template) {
                index_1 ("0.01, 0.2");
                index_2 ("0.01, 0.2");
                values ("0.02, 0.04", "0.02, 0.04")
            }
        }
    }
    leakage_power() {
        when : "clk";
        value : 50.0;
    }
    cell_leakage_power : 60.0;
}
}
