# Speed grade at 1.2 GHz: routing settings

# Revision A's routing settings hold unchanged (flow/route.mk). Run
# grade_1200_2 and its clean rebuild grade_1200_record routed with them:
# one global-route overflow track that detailed routing cleared, no router
# violation, and sign-off's routing and DRC checks passed, so this stage
# sets nothing of its own.
