# Stonewall-EPE functional mode

source constraints/clocks_func.sdc

# Scan is off in functional operation: hold the shift enable and the reset
# bypass of the synchronizers at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/interfaces.sdc
