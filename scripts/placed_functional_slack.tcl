# Functional setup slack at global placement

# The layout constraints leave scan_en and scan_mode free, so that shift
# paths get hold repair. Holding both at 0, as functional mode does, leaves
# the functional paths alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 3_place.sdc
estimate_parasitics -placement

set all_setup [worst_slack -max]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts [format "placed slack: all paths %.1f ps" $all_setup]
puts [format "placed slack: functional paths %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
