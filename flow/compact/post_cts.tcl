# Compact derivative: after the clock tree

# scan chains in leaf order, then the variant's macro gates and revision A's
# repair
source $::env(PROJECT)/flow/compact/scan_restitch.tcl

# COMPACT_DOWNSIZE=before_hold: setup repair, then sizing down, then one
# hold repair (a trial form of the down-sizing pass; runs/compact.rst)
if {[info exists ::env(COMPACT_DOWNSIZE)] && $::env(COMPACT_DOWNSIZE) eq "before_hold"} {
    rename ::repair_timing_helper ::repair_timing_helper_setup_hold
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_setup_hold -setup
        source $::env(PROJECT)/flow/compact/downsize_before_hold.tcl
        ::repair_timing_helper_setup_hold -hold
    }
}
source $::env(PROJECT)/flow/low_power/post_cts.tcl

# A down-sizing pass that keeps the repair's margins, left out of the
# derivative's flow: in two trial runs its hold repair added back more area
# than the sizing gave, and global routing overflowed over the contour
# queue (runs/compact.rst, "Down-sizing pass"). COMPACT_DOWNSIZE=1 runs it.
if {[info exists ::env(COMPACT_DOWNSIZE)] && $::env(COMPACT_DOWNSIZE) eq "1"} {
    source $::env(PROJECT)/flow/compact/downsize.tcl
}
