source constraints/qm_func.sdc

# reg_rst_n misspelled
set_false_path -hold -from [get_ports reg_reset_n]
