# Compact derivative: pins from the pin table

set pin_block [ord::get_db_block]
set pin_tech [ord::get_db_tech]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set pin_die [$pin_block getDieArea]
set pin_core [$pin_block getCoreArea]

# The flow sources this file first as its footprint step, before any
# macro is placed, and floorplan.tcl sources it again once the banks
# stand. The first call places nothing: it only keeps the flow's own pin
# placement after global placement from running.
set placed_banks 0
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst isPlaced]} { incr placed_banks }
}
if {$placed_banks == 0} {
    puts "pins: no bank placed yet, the pins follow the macros"
    return
}
if {$placed_banks != 12} { error "pins: $placed_banks of 12 banks placed" }

# read the table
set table_file [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$::env(PROJECT)/compact/pin_table.txt"}]
set table_channel [open $table_file]
set table_rows {}
while {[gets $table_channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6 || [lindex $line 0] ni {north east south west}} {
        error "pins: can't read the table line '$line' in $table_file"
    }
    lappend table_rows $line
}
close $table_channel
set table_count [llength $table_rows]
set signal_count [llength [lmap bterm [$pin_block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$table_count != $signal_count} {
    error "pins: $table_count pins in $table_file, $signal_count signal ports in the design"
}

# Distances in DBU from here on. A macro closer than macro_reach to a core
# edge shadows that edge, and pins keep macro_clearance from a shadow.
proc dbu {um} { expr {round($um * $::pin_dbu)} }
proc um {dbu} { format %.3f [expr {double($dbu) / $::pin_dbu}] }
set macro_reach [dbu 5.0]
set macro_clearance [dbu 1.0]
set corner_clear [dbu 20.0]

# along the edge: x on north and south, y on west and east
set edge_low [dict create north [$pin_core xMin] south [$pin_core xMin] west [$pin_core yMin] east [$pin_core yMin]]
set edge_high [dict create north [$pin_core xMax] south [$pin_core xMax] west [$pin_core yMax] east [$pin_core yMax]]

# collect each edge's macro shadows and the banks of each band
set shadows [dict create north {} south {} west {} east {}]
set north_band {}
set south_band {}
set queue_box ""
foreach inst [$pin_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} { error "pins: macro [$inst getName] is not placed" }
    set box [$inst getBBox]
    if {[string match *u_queue* [$inst getName]]} { set queue_box $box }
    if {[$pin_core yMax] - [$box yMax] < $macro_reach} { dict lappend shadows north [list [$box xMin] [$box xMax]] }
    if {[$box yMin] - [$pin_core yMin] < $macro_reach} { dict lappend shadows south [list [$box xMin] [$box xMax]] }
    if {[$box xMin] - [$pin_core xMin] < $macro_reach} { dict lappend shadows west [list [$box yMin] [$box yMax]] }
    if {[$pin_core xMax] - [$box xMax] < $macro_reach} { dict lappend shadows east [list [$box yMin] [$box yMax]] }
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[$box yMin] - [$pin_core yMin] < $macro_reach} {
        lappend south_band [list [$box xMin] [$box xMax]]
    } else {
        lappend north_band [list [$box xMin] [$box xMax]]
    }
}
if {[llength $north_band] != 6 || [llength $south_band] != 6} {
    error "pins: [llength $north_band] banks in the north band and [llength $south_band] in the south band, expected 6 each"
}
set north_west [tcl::mathfunc::min {*}[lmap bank $north_band { lindex $bank 0 }]]
set north_east [tcl::mathfunc::max {*}[lmap bank $north_band { lindex $bank 1 }]]
if {$queue_box eq ""} { error "pins: no contour queue macro found" }

# Free intervals of an edge between low and high: the parts that no
# shadow, widened by the clearance, covers.
proc free_parts {edge low high} {
    set parts [list [list $low $high]]
    foreach shadow [dict get $::shadows $edge] {
        lassign $shadow from to
        set from [expr {$from - $::macro_clearance}]
        set to [expr {$to + $::macro_clearance}]
        set kept {}
        foreach part $parts {
            lassign $part a b
            if {$to <= $a || $from >= $b} { lappend kept $part; continue }
            if {$from > $a} { lappend kept [list $a $from] }
            if {$to < $b} { lappend kept [list $to $b] }
        }
        set parts $kept
    }
    return [lsort -integer -index 0 $parts]
}

# The monitor holds the south-west corner, so no pin comes within
# corner_clear of it on the west or south edge.
set south_parts [free_parts south [expr {[$pin_die xMin] + $corner_clear}] [dict get $edge_high south]]
foreach part $south_parts { puts "pins: south free stretch [um [lindex $part 0]] to [um [lindex $part 1]]" }

# pick the south stretch that reaches nearest a point
proc nearest_part {parts point} {
    set best ""
    foreach part $parts {
        lassign $part a b
        set distance [expr {$point < $a ? $a - $point : ($point > $b ? $point - $b : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $part
            set best_distance $distance
        }
    }
    return $best
}

# Chains 0 to 13 keep revision A's stripes of equal width from west to
# east. Each chain's pins go to the free stretch nearest its stripe.
set stripe_from [expr {[$pin_die xMin] + $corner_clear}]
set stripe_width [expr {([$pin_die xMax] - [dbu 2.0] - $stripe_from) / 14.0}]
set middle [expr {([$pin_die xMin] + [$pin_die xMax]) / 2}]

# spans of the groups, each a list of free intervals
proc group_span {edge group} {
    global pin_die north_west north_east south_parts
    global stripe_from stripe_width middle corner_clear macro_clearance
    switch -regexp -matchvar match -- "$edge $group" {
        {^north (trapezoid|scan_15)$} {
            return [free_parts north [dict get $::edge_low north] [expr {$north_west - $macro_clearance}]]
        }
        {^north (register_port|scan_14)$} {
            return [free_parts north [expr {$north_east + $macro_clearance}] [dict get $::edge_high north]]
        }
        {^west pixel$} {
            # up to the lowest macro on the west edge, the pixel line buffer
            set west_macros [lsort -integer -index 0 [dict get $::shadows west]]
            set top [expr {[llength $west_macros] ? [lindex $west_macros 0 0] - $macro_clearance : [dict get $::edge_high west]}]
            return [free_parts west [expr {[$pin_die yMin] + $corner_clear}] $top]
        }
        {^east result$} {
            # The EPE unit and the result port sit east of the contour
            # queue, so the results face the queue.
            return [free_parts east [$::queue_box yMin] [$::queue_box yMax]]
        }
        {^south (test|core)$} {
            return [list [nearest_part $south_parts $middle]]
        }
        {^south scan_(\d+)$} {
            set chain [lindex $match 1]
            return [list [nearest_part $south_parts [expr {$stripe_from + ($chain + 0.5) * $stripe_width}]]]
        }
    }
    error "pins: no span for group $group on the $edge edge"
}

# gather the pins of each span in table order
set spans [dict create]
set span_order {}
foreach row $table_rows {
    lassign $row edge place group use direction name
    set span [list $edge [group_span $edge $group]]
    if {![dict exists $spans $span]} { lappend span_order $span }
    dict lappend spans $span $name
}

# pin layer of each edge, as in revision A: M4 on the west and east, M5 on
# the north and south
proc pin_layer {edge} { expr {$edge in {north south} ? "M5" : "M4"} }

# tracks of a pin layer across its edge
proc edge_tracks {layer edge} {
    set grid [$::pin_block findTrackGrid [$::pin_tech findLayer $layer]]
    if {$grid eq "NULL"} { error "pins: no track grid on $layer" }
    return [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
}
proc nearest_track {tracks target} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set mid [expr {($low + $high) / 2}]
        if {[lindex $tracks $mid] <= $target} { set low $mid } else { set high $mid }
    }
    set a [lindex $tracks $low]
    set b [lindex $tracks $high]
    return [expr {abs($target - $a) <= abs($b - $target) ? $a : $b}]
}

set requested [dict create]

# Spread each span's pins evenly over its free length, one pitch apart,
# each on the track nearest its place.
foreach span $span_order {
    lassign $span edge parts
    set names [dict get $spans $span]
    set layer [pin_layer $edge]
    set tracks [edge_tracks $layer $edge]
    set length 0
    foreach part $parts { incr length [expr {[lindex $part 1] - [lindex $part 0]}] }
    if {$length <= 0} { error "pins: no free length for [lindex $names 0] on the $edge edge" }
    set pitch [expr {double($length) / [llength $names]}]
    if {$pitch < 2 * [lindex $tracks 1] - 2 * [lindex $tracks 0]} {
        error "pins: pitch [um $pitch] um for [llength $names] pins on the $edge edge is under two tracks"
    }
    set index 0
    set last ""
    foreach name $names {
        set offset [expr {($index + 0.5) * $pitch}]
        foreach part $parts {
            lassign $part a b
            if {$offset <= $b - $a} break
            set offset [expr {$offset - ($b - $a)}]
        }
        set along [nearest_track $tracks [expr {round($a + $offset)}]]
        if {$last ne "" && $along <= $last} { error "pins: $name shares a track with the pin before it" }
        set last $along
        dict set requested $name $along
        switch $edge {
            north { set location [list [um $along] [um [$pin_die yMax]]] }
            south { set location [list [um $along] [um [$pin_die yMin]]] }
            west  { set location [list [um [$pin_die xMin]] [um $along]] }
            east  { set location [list [um [$pin_die xMax]] [um $along]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    set spread [join [lmap part $parts { format "%s-%s" [um [lindex $part 0]] [um [lindex $part 1]] }] ", "]
    puts [format "pins: %3d on the %s edge at %s um, pitch %.3f um, %s to %s" [llength $names] $edge $spread \
        [expr {$pitch / $pin_dbu}] [lindex $names 0] [lindex $names end]]
}

# check that every pin stands on its track and each edge reads back in
# table order
set requested_count [dict size $requested]
if {$requested_count != $table_count} { error "pins: $requested_count of $table_count pins placed" }
foreach edge {north east south west} {
    set expected [lmap row $table_rows { if {[lindex $row 0] ne $edge} continue; lindex $row 5 }]
    set placed {}
    foreach name $expected {
        set box [[lindex [[$pin_block findBTerm $name] getBPins] 0] getBBox]
        set along [expr {($edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]) / 2}]
        if {$along != [dict get $requested $name]} {
            error "pins: $name placed at [um $along] um, not on its track at [um [dict get $requested $name]] um"
        }
        lappend placed [list $along $name]
    }
    set placed [lmap pin [lsort -integer -index 0 $placed] { lindex $pin 1 }]
    if {$placed ne $expected} { error "pins: the $edge edge's pins are not in table order" }
}
puts "pins: $table_count pins placed in table order"

# Fix the pins so that later pin placement leaves them where they are.
foreach bterm [$pin_block getBTerms] {
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus FIRM }
}
