# Speed grade at 1.2 GHz: clock tree and repair settings

# Revision A's tree and repair settings hold unchanged (flow/cts.mk: the
# same buffers, 60 ps slew and 30 ps skew, 20 ps hold and 15 ps setup
# repair margins). Run grade_1200_2 and its clean rebuild
# grade_1200_record built the tree with them and met 833 ps at sign-off
# with hold +11.2 ps at FF, so this stage sets nothing of its own.
