# Clock tree settings

# Macros hang on their registers' leaves, and timing is
# repaired in the post-tree hook once port budgets follow the tree
export PRE_CTS_TCL  = $(PROJECT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl
export LAYOUT_SDC   = $(PROJECT)/constraints/flow.sdc
export CTS_ARGS     = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                      -root_buf BUFx24_ASAP7_75t_R -max_slew 60 -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
# Repair keeps margins for the change from estimates to extracted wires:
# with no setup margin one layout met setup by 1.6 ps at sign-off, and with
# 10 ps of hold margin the 4-lane layout kept 0.1 ps on the scan and register
# inputs, whose port registers sit on leaves 23 ps apart.
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 15
