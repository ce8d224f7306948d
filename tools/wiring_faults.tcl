# Wiring faults of a routed block: dead ends, rings and loose joints, by
# the router's own check
proc wiring_faults {} {
    return [check_wiring]
}
