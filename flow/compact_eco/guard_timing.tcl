# Guard paths on the routed change, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(REPORT_CORNER)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the cells that the change took into function
set used {}
set channel [open $::env(SPARE_PATCH)]
foreach record [split [read $channel] \n] {
    if {[lindex $record 0] eq "connect"} { dict set used [lindex $record 1] 1 }
}
close $channel
set cells [get_cells [dict keys $used]]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
puts "guard timing: [llength [dict keys $used]] cells of the change, $corner corner"

# every path through a cell of the change, worst per endpoint
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
set report $::env(REPORTS_DIR)/eco_${corner}_paths.rpt
report_checks -path_delay $path_delay -corner $corner -through $outputs -group_path_count 100 \
    -endpoint_path_count 1 -fields {slew cap fanout} > $report
# take the worst of every path group's worst, since the groups come in no
# order of slack
set worst {}
foreach path [find_timing_paths -path_delay $path_delay -corner $corner -through $outputs -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
puts [format "guard timing: worst %s slack through the change %.1f ps" $path_delay $worst]
puts [format "guard timing: design %s, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# one line a path end, for the table against the estimate
set channel [open $::env(REPORTS_DIR)/eco_${corner}_ends.txt w]
puts $channel "# endpoint\tstartpoint\tslack ps"
foreach path [find_timing_paths -path_delay $path_delay -corner $corner -through $outputs -group_path_count 500 -endpoint_path_count 1] {
    puts $channel [format "%s\t%s\t%.1f" [get_full_name [$path endpoint]] [get_full_name [$path startpoint]] \
        [sta::time_sta_ui [$path slack]]]
}
close $channel
