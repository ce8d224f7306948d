# Revision B repair hook

# Setup is repaired by sizes, pin swaps and thresholds alone: buffers would
# spend the ECO's budget of cells. Hold repair pads only the ends under
# 10 ps, to 10 ps, and moves no cell: at 0 ps the guard's scan link kept
# 4.1 ps at sign-off against revision A's 11.6 ps.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence {size swap vt_swap}
if {[worst_slack -min] < 10} {
    repair_timing -hold -hold_margin 10 -hold_missed_only -skip_cell_moves -skip_placing_again
}
