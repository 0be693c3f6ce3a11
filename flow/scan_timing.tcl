# The flow leaves scan_en free, where the functional constraints hold it low, so that the
# shift paths into SI are timed and get hold repair. Its setup to SE is cut, because scan_en
# settles long before a capture edge and the shift mode times it at its own period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
