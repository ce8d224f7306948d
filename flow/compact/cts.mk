# Compact derivative: clock tree settings

# The low-power variant's tree steps: each macro clock gate on its macro
# pin. After the tree the scan chains are stitched again in leaf order.
export PRE_CTS_TCL  = $(PROJECT)/flow/low_power/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/compact/post_cts.tcl

# Hold every leaf to the tree's mean: a 15 ps limit that includes the
# reserve for routing, and no skew spent on data paths. With 30 ps and
# skew left free the variant's routed tree spread by 46.1 ps at SS, in
# late and early tails, and hold repair added 11,564 buffers.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -max_slew 60 -max_skew 15 -useful_skew 0
