# After global placement

set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/report_place.tcl
