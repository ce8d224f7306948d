# Compact derivative: after global placement

set flow_dir $::env(PROJECT)/flow
source $flow_dir/scan_stitch.tcl
source $flow_dir/report_place.tcl
