# Speed grade at 1.2 GHz: placement settings

# Revision A's placement settings hold unchanged (density 0.62, timing- and
# routability-driven placement, flow/post_place.tcl). Run grade_1200_2 and
# its clean rebuild grade_1200_record placed the speed grade with them and
# met 833 ps at sign-off (setup +26.5 ps at SS, hold +11.2 ps at FF), so
# this stage sets nothing of its own.
