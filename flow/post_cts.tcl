# After the clock tree

set tree_block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# Hang each macro clock pin on the tree beside its request register: a
# copy of the register's leaf buffer, on the same parent net, drives the
# macro pin alone. On the register's own leaf the pin's load slowed the
# edges of the whole leaf past the clock slew limit.
set hung 0
foreach hanger $::macro_clock_hangers {
    lassign $hanger macro_name clock_pin register_name old_net
    set clock_iterm [[$tree_block findInst $macro_name] findITerm $clock_pin]
    set leaf [[[$tree_block findInst $register_name] findITerm CLK] getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        $clock_iterm connect $leaf
        puts "cts: $macro_name/$clock_pin on [$leaf getName] with $register_name"
        continue
    }
    set buffer [odb::dbInst_create $tree_block [$leaf_driver getMaster] "macro_clock_buffer_$hung"]
    set net [odb::dbNet_create $tree_block "macro_clock_$hung"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    incr hung
    puts "cts: $macro_name/$clock_pin on its own [[$leaf_driver getMaster] getName] beside [$leaf getName] of $register_name"
}
global_connect

# Port budgets follow the tree, so the constraints are read again now that
# the clocks are propagated, and once more after the register clock moves.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Paths between axil_clk and core_clk are timed as synchronous, so the
# register clock's small tree is delayed at its root until its registers
# see the core clock's insertion delay. repair_timing must keep the chain.
# On extracted wires the core tree reads 25 ps faster than on placement
# estimates while the chain of buffers does not move (layouts 2 and 3), so
# the chain aims 20 ps short of the estimate. It stops once the rest of
# the gap is under half of the last buffer's delay.
set axil_net [[$tree_block findBTerm axil_clk] getNet]
set pin_box [[lindex [[$tree_block findBTerm axil_clk] getBPins] 0] getBBox]
set dbu [$tree_block getDbUnitsPerMicron]
set delay_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set delay_y [expr {[[$tree_block getCoreArea] yMax] / double($dbu) - 3.0}]
set extraction_offset 20.0
set delay_count 0
set step 0.0
set gap [expr {[mean_clock_arrival core_clk slow] - $extraction_offset - [mean_clock_arrival axil_clk slow]}]
while {$gap > $step / 2.0 && $delay_count < 30} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$axil_net getName] \
        -location [list $delay_x $delay_y] -buffer_name axil_clk_delay -net_name axil_clk_delay]
    set_dont_touch $buffer
    incr delay_count
    estimate_parasitics -placement
    set last_gap $gap
    set gap [expr {[mean_clock_arrival core_clk slow] - $extraction_offset - [mean_clock_arrival axil_clk slow]}]
    set step [expr {$last_gap - $gap}]
}
puts "cts: $delay_count buffers at the root of axil_clk, [format %.1f [expr {$gap + $extraction_offset}]] ps behind core_clk at the slow corner"

source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay and skew of each clock at both corners
proc report_clock_arrivals {channel} {
    foreach clock {core_clk axil_clk mask_clk} {
        foreach corner {slow fast} {
            puts $channel [format "insertion_%s_%s_ps %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
}
report_clock_arrivals stdout
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# record the tree and the slack after repair
set channel [open $report_dir/4_cts_summary.txt w]
report_clock_arrivals $channel
puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $channel "hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $channel
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/4_cts_hold.rpt
