# The flow leaves scan_en free, where the functional constraints hold it low, so that the
# shift paths into SI are timed and get hold repair. Its setup to SE is cut here, at the
# functional period, because the shift mode's constraints time it at the shift period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# In shift mode core_clk and reg_clk come from one source, and the register port's crossings
# are timed for hold between them. The functional constraints cut that hold as asynchronous,
# so it is put back here to give those paths hold repair as well.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
