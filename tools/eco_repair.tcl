# Revision B repair hook

# Setup is repaired by sizes, pin swaps and thresholds alone: buffers would
# spend the ECO's budget of cells. Hold repair pads only the ends that fail
# and moves no cell.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence {size swap vt_swap}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves -skip_placing_again
}
