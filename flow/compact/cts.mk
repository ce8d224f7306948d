# Compact derivative: clock tree settings

# The low-power variant's tree steps: each macro clock gate on its macro
# pin. After the tree the scan chains are stitched again in leaf order.
export PRE_CTS_TCL  = $(PROJECT)/flow/low_power/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/compact/post_cts.tcl

# Hold every leaf to the tree's mean: no skew spent on data paths, and
# double width and spacing on every level above the registers, so that
# routing moves the arrivals less. With a 30 ps limit, no fixed root and
# skew left free, the variant's routed tree spread by 46.1 ps at SS; with
# a 15 ps limit alone the derivative's spread by 46.3 ps (run
# compact_cts_1). A BUFx24 root with the rules gave 33.6 ps before the
# spare cells and 44.9 ps with them, and 7,011 hold buffers (compact_cts_2,
# compact_full_2); without that root 49.4 ps and 6,414 (compact_cts_3).
# flow/compact/clock_balance.tcl evens the leaves out after routing.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
                  -max_slew 60 -max_skew 15 -useful_skew 0 -apply_ndr full
