# Checks and timing at global placement

set report_dir $::env(REPORTS_DIR)
estimate_parasitics -placement

# Every endpoint must be timed. scan_en and scan_mode are left free in the
# layout constraints, so missing input delays on them are expected.
check_setup -verbose -unconstrained_endpoints > $report_dir/3_place_check_setup.rpt
set text [read [set channel [open $report_dir/3_place_check_setup.rpt]]][close $channel]
if {[regexp {(\d+) unconstrained endpoints} $text -> count] && $count > 0} {
    error "place: $count unconstrained endpoints, see $report_dir/3_place_check_setup.rpt"
}

# Every supply pin must be on its net. The grid itself is checked once the
# cells sit on their rows.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected} {
    error "place: $unconnected supply pins are not connected"
}

# worst setup paths at the slow corner, worst hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/3_place_hold.rpt
set channel [open $report_dir/3_place_summary.txt w]
puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
close $channel
