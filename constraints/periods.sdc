# Clock periods

# Take the core clock period from CORE_CLK_PERIOD where the speed grade
# sets it (833 ps at 1.2 GHz), else 909 ps for 1.1 GHz. The register clock
# is divided by two from it outside the block. Every bound below that
# counts in core or register periods follows these two.
if {[info exists ::env(CORE_CLK_PERIOD)] && $::env(CORE_CLK_PERIOD) ne ""} {
    set core_period $::env(CORE_CLK_PERIOD)
} else {
    set core_period 909
}
set axil_period [expr {2 * $core_period}]
