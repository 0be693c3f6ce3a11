create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is held off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# core_clk: enqueue, west edge
set core_edge [at_mean_arrival core_clk]
set enqueue_in [get_ports {enq?_valid enq?_queue* enq?_length* enq?_sop enq?_eop enq?_flags*}]
set enqueue_out [get_ports {enq?_ready enq?_cell*}]
set_input_delay {*}$core_edge -max 500 $enqueue_in
set_input_delay {*}$core_edge -min 0 $enqueue_in
set_output_delay {*}$core_edge -max 500 $enqueue_out
set_output_delay {*}$core_edge -min 0 $enqueue_out

# core_clk: dequeue requests and queue events, notch
set dequeue_in [get_ports {deq?_valid deq?_queue*}]
set dequeue_out [get_ports {deq?_ready evt?_valid evt?_queue*}]
set_input_delay {*}$core_edge -max 440 $dequeue_in
set_input_delay {*}$core_edge -min 0 $dequeue_in
set_output_delay {*}$core_edge -max 440 $dequeue_out
set_output_delay {*}$core_edge -min 0 $dequeue_out

# core_clk: dequeue responses, east edge
set response_out [get_ports {rsp*}]
set_output_delay {*}$core_edge -max 680 $response_out
set_output_delay {*}$core_edge -min 0 $response_out

# core_clk: scan ports
set_input_delay {*}$core_edge -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out*}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out*}]

# reg_clk: register port, south edge
set reg_edge [at_mean_arrival reg_clk]
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_out [get_ports {csr_ack csr_rdata* csr_error}]
set_input_delay {*}$reg_edge -max 4000 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 4000 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# clock crossings
# The two clocks are asynchronous. Every crossing passes a two-flop synchroniser or is held
# stable behind one, so only its delay is bounded, to one core_clk period, which keeps the held
# address, data and acknowledge settled before the synchronised control can use them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# Both resets are asserted asynchronously and released through their own synchroniser, so they
# carry no input delay. Their wires are bounded to one period of their own clock instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# an asynchronous assertion has no hold requirement
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
