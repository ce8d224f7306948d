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

source $::env(PROJECT)/flow/compact/downsize_figures.tcl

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
