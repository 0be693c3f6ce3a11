create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
