# Compact derivative: after the clock tree

# scan chains in leaf order, then the variant's macro gates and revision A's
# repair
source $::env(PROJECT)/flow/compact/scan_restitch.tcl
source $::env(PROJECT)/flow/low_power/post_cts.tcl
