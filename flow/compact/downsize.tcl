# Compact derivative: a down-sizing pass after the tree's repair
#
# Cells on paths with setup slack to spare are sized down, or moved to a
# slower threshold voltage, while every path keeps the repair's setup
# margin. Hold is then repaired again to its margin, since a smaller cell
# also changes the load on the cells before it. The pass stops the flow if
# it leaves the worst setup or hold slack below what the repair left or
# below the repair's margins, whichever is lower.
set downsize_setup_margin $::env(SETUP_SLACK_MARGIN)
set downsize_hold_margin $::env(HOLD_SLACK_MARGIN)

proc downsize_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    dict create setup [worst_slack -max] hold [worst_slack -min] cells $cells area $area slvt $slvt
}

proc downsize_line {name figures} {
    format "downsize: %-6s setup %.1f ps, hold %.1f ps, %d cells, %.1f um2, %d SLVT" $name \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures cells] \
        [dict get $figures area] [dict get $figures slvt]
}

set downsize_before [downsize_figures]
puts [downsize_line before $downsize_before]
repair_timing -setup -recover_power 100 -setup_margin $downsize_setup_margin -verbose
estimate_parasitics -placement
puts [downsize_line sized [downsize_figures]]
repair_timing -hold -hold_margin $downsize_hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set downsize_after [downsize_figures]
puts [downsize_line after $downsize_after]

set channel [open $::env(REPORTS_DIR)/4_cts_downsize.txt w]
puts $channel [downsize_line before $downsize_before]
puts $channel [downsize_line after $downsize_after]
close $channel

set setup_floor [expr {min([dict get $downsize_before setup], $downsize_setup_margin)}]
set hold_floor [expr {min([dict get $downsize_before hold], $downsize_hold_margin)}]
if {[dict get $downsize_after setup] < $setup_floor - 0.05} {
    error [format "downsize: setup %.1f ps below %.1f ps" [dict get $downsize_after setup] $setup_floor]
}
if {[dict get $downsize_after hold] < $hold_floor - 0.05} {
    error [format "downsize: hold %.1f ps below %.1f ps" [dict get $downsize_after hold] $hold_floor]
}
