create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# both resets are held off while the chains shift
# scan_en is left free, so that its tree into the SE pins of the scan flops and clock gates is
# timed at the shift period, from the 40% input delay below
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# ports face a neighbour's port register: a BUFx4 drives them, 4 fF loads them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the memories have typical views only, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# core_clk: every port but the register port, 40% of the period
set core_edge [at_mean_arrival core_clk]
set core_in [get_ports {enq?_valid enq?_queue* enq?_length* enq?_sop enq?_eop enq?_flags* deq?_valid deq?_queue* core_rst_n scan_en scan_in*}]
set core_out [get_ports {enq?_ready enq?_cell* deq?_ready evt* rsp* scan_out*}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# reg_clk: register port and its reset, 40% of the period
set reg_edge [at_mean_arrival reg_clk]
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata* reg_rst_n}]
set register_out [get_ports {csr_ack csr_rdata* csr_error}]
set_input_delay {*}$reg_edge -max 4000 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 4000 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out
