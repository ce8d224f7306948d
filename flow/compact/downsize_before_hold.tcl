# Compact derivative, trial form of the down-sizing pass: between the setup
# repair and the one hold repair after the tree, cells on paths with setup
# slack are sized down at the repair's setup margin (COMPACT_DOWNSIZE=
# before_hold in flow/compact/post_cts.tcl).
source $::env(PROJECT)/flow/compact/downsize_figures.tcl
puts [downsize_line "before" [downsize_figures]]
repair_timing -setup -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
estimate_parasitics -placement
puts [downsize_line "sized" [downsize_figures]]
