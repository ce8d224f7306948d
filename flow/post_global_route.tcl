# After global routing

set report_dir $::env(REPORTS_DIR)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# worst setup paths at the slow corner, worst hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/5_1_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/5_1_grt_hold.rpt
report_clock_skew -setup -corner slow > $report_dir/5_1_grt_skew.rpt
report_clock_skew -hold -corner fast >> $report_dir/5_1_grt_skew.rpt
set channel [open $report_dir/5_1_grt_summary.txt w]
puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $channel "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $channel
