# Pin placement by edge (placeholder: revision A's regions until the pin table lands)

set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]
set die_width [expr {double([$pin_die dx]) / $pin_dbu}]
set die_height [expr {double([$pin_die dy]) / $pin_dbu}]

# The monitor takes the first 15 um of the west and south edges from the
# south-west corner, so no region starts closer than 20 um.
set corner_clear 20.0

proc edge_span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

proc bus_pins {pattern} {
    return [lmap port [get_ports $pattern] { get_name $port }]
}

# pixel stream on the west edge, beside the line buffers
set_io_pin_constraint -pin_names [bus_pins {s_pix_*}] \
    -region [edge_span left [expr {0.30 * $die_height}] [expr {0.75 * $die_height}]]

# results on the east edge
set_io_pin_constraint -pin_names [bus_pins {m_res_*}] \
    -region [edge_span right [expr {0.25 * $die_height}] [expr {0.75 * $die_height}]]

# trapezoids, mask clock and reset, scan chain 15 on the north edge, west half
set_io_pin_constraint -pin_names [concat [bus_pins {s_trap_*}] mask_clk mask_rst_n {scan_in[15]} {scan_out[15]}] \
    -region [edge_span top [expr {0.04 * $die_width}] [expr {0.48 * $die_width}]]

# register port, its clock and reset, scan chain 14 on the north edge, east half
set_io_pin_constraint -pin_names [concat [bus_pins {s_axil_*}] axil_clk axil_rst_n {scan_in[14]} {scan_out[14]}] \
    -region [edge_span top [expr {0.52 * $die_width}] [expr {0.97 * $die_width}]]

# core clock and reset on the south edge, in the middle
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
    -region [edge_span bottom [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]]

# Chains 0 to 13 run in vertical stripes from west to east, so each chain's
# pins sit under its own stripe on the south edge.
set stripe_from $corner_clear
set stripe_width [expr {($die_width - $stripe_from - 2.0) / 14}]
for {set chain 0} {$chain < 14} {incr chain} {
    set from [expr {$stripe_from + $chain * $stripe_width}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [edge_span bottom $from [expr {$from + $stripe_width}]]
}

# test controls on the south edge, west of the middle
set_io_pin_constraint -pin_names {scan_en scan_mode} \
    -region [edge_span bottom [expr {0.40 * $die_width}] [expr {0.47 * $die_width}]]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.2 -min_distance_in_tracks

# Fix the pins so that later pin placement leaves them where they are.
foreach bterm [$pin_block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
