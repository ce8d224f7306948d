# Macro placement and monitor keep-out

set macro_block [ord::get_db_block]
set macro_dbu [$macro_block getDbUnitsPerMicron]
set core_box [$macro_block getCoreArea]
set core_x [expr {double([$core_box xMin]) / $macro_dbu}]
set core_y [expr {double([$core_box yMin]) / $macro_dbu}]
set core_width [expr {double([$core_box dx]) / $macro_dbu}]
set core_height [expr {double([$core_box dy]) / $macro_dbu}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um"

# find the macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc bank_number {inst word} {
    if {![regexp "${word}(\\d+)" [$inst getName] -> number]} {
        error "floorplan: no $word number in [$inst getName]"
    }
    return $number
}

set seed_banks [find_macro fakeram_256x64 *u_seed_buffer*]
set distance_banks [find_macro fakeram_256x64 *u_distance_buffer*]
set pixel_lines [find_macro fakeregfile_64x64 *u_extractor*]
set gradient_lines [find_macro fakeregfile_128x64 *u_extractor*]
set queue [find_macro fakeregfile_128x64 *u_queue*]
set fifo [find_macro fakeregfile_32x46 *u_trap_fifo*]
foreach {name list count} [list seed $seed_banks 4 distance $distance_banks 8 pixel $pixel_lines 1 \
                               gradient $gradient_lines 1 queue $queue 1 fifo $fifo 1] {
    if {[llength $list] != $count} {
        error "floorplan: found [llength $list] $name macros, expected $count"
    }
}

# Place a macro at core coordinates in um. place_macro snaps it to the
# placement grid and puts its M4 pins on track.
proc put_macro {inst x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set location [list [expr {[$core xMin] / double($dbu) + $x}] [expr {[$core yMin] / double($dbu) + $y}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "floorplan: [$inst getName] at [format {%.2f %.2f} $x $y] $orientation"
}

# Bank sizes. Facing pairs share a channel for the banks' registers.
set ram_width 16.72
set ram_height 42.0
set channel 14.0
set pair_width [expr {2 * $ram_width + $channel}]

# Pair the two slots' copies of each bank. The west bank of a pair is
# mirrored so that both pin edges face the channel.
proc put_pair {west east x y channel} {
    set width [expr {double([[$west getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    put_macro $west $x $y MY
    put_macro $east [expr {$x + $width + $channel}] $y R0
}

proc bank_of {banks slot bank} {
    foreach inst $banks {
        if {[bank_number $inst slot] == $slot && [bank_number $inst bank] == $bank} { return $inst }
    }
    error "floorplan: no slot $slot bank $bank"
}

# north band: two seed pairs and distance bank 0, centred
set north_y [expr {$core_height - $ram_height}]
set band_x [expr {($core_width - 3 * $pair_width) / 2}]
put_pair [bank_of $seed_banks 0 0] [bank_of $seed_banks 1 0] $band_x $north_y $channel
put_pair [bank_of $seed_banks 0 1] [bank_of $seed_banks 1 1] [expr {$band_x + $pair_width}] $north_y $channel
put_pair [bank_of $distance_banks 0 0] [bank_of $distance_banks 1 0] [expr {$band_x + 2 * $pair_width}] $north_y $channel

# trapezoid FIFO at the north edge, west of the seed banks, pins east
set fifo_master [[lindex $fifo 0] getMaster]
set fifo_width [expr {double([$fifo_master getWidth]) / $macro_dbu}]
set fifo_height [expr {double([$fifo_master getHeight]) / $macro_dbu}]
put_macro [lindex $fifo 0] [expr {$band_x - $channel - $fifo_width}] [expr {$core_height - $fifo_height}] MY

# south band: distance banks 1 to 3, east of the monitor keep-out
set monitor_size 15.0
set south_x [expr {max($monitor_size + 3.0, $band_x)}]
for {set bank 1} {$bank < 4} {incr bank} {
    put_pair [bank_of $distance_banks 0 $bank] [bank_of $distance_banks 1 $bank] \
        [expr {$south_x + ($bank - 1) * $pair_width}] 0.0 $channel
}

# line buffers on the west edge of the centre band, pins east
set line_master [[lindex $gradient_lines 0] getMaster]
set line_width [expr {double([$line_master getWidth]) / $macro_dbu}]
set gradient_height [expr {double([$line_master getHeight]) / $macro_dbu}]
set pixel_height [expr {double([[[lindex $pixel_lines 0] getMaster] getHeight]) / $macro_dbu}]
set centre_bottom $ram_height
set centre_height [expr {$core_height - 2 * $ram_height}]
# The south band starts east of the monitor, so the stack may reach below
# the centre band on the west edge, but not into the north band.
set stack_gap 4.0
set stack_height [expr {$pixel_height + $gradient_height + $stack_gap}]
set stack_y [expr {min($centre_bottom + ($centre_height - $stack_height) / 2, $core_height - $ram_height - 2.0 - $stack_height)}]
if {$stack_y < 20.0} {
    error "floorplan: the west edge can't hold both line buffers above the monitor"
}
put_macro [lindex $pixel_lines 0] 0.0 $stack_y MY
put_macro [lindex $gradient_lines 0] 0.0 [expr {$stack_y + $pixel_height + $stack_gap}] MY

# contour queue east of the transform lanes, pins east towards the EPE unit
put_macro [lindex $queue 0] [expr {0.66 * $core_width}] \
    [expr {$centre_bottom + ($centre_height - $gradient_height) / 2}] MY

# Keep the monitor corner clear: no cells in the core's south-west 15 um,
# and no wires on M1 to M4 from the die corner to the square's far edges.
set monitor_x [expr {round(($core_x + $monitor_size) * $macro_dbu)}]
set monitor_y [expr {round(($core_y + $monitor_size) * $macro_dbu)}]
set blockage [odb::dbBlockage_create $macro_block [$core_box xMin] [$core_box yMin] $monitor_x $monitor_y]
# Shorten the rows that cross the square, so that no tap, end cap or
# follow-pin rail lands in it.
foreach row [$macro_block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $monitor_y || [$row_box xMin] >= $monitor_x} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set skipped [expr {($monitor_x - [$row_box xMin] + $site_width - 1) / $site_width}]
    set row_name [$row getName]
    set row_y [$row_box yMin]
    set row_x [expr {[$row_box xMin] + $skipped * $site_width}]
    set orientation [$row getOrient]
    set sites [expr {[$row getSiteCount] - $skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $macro_block $row_name $site $row_x $row_y $orientation HORIZONTAL $sites $site_width
}
set die_box [$macro_block getDieArea]
foreach layer_name {M1 M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $macro_block $layer [$die_box xMin] [$die_box yMin] $monitor_x $monitor_y
}
puts "floorplan: monitor keep-out to [format {%.2f %.2f} [expr {double($monitor_x) / $macro_dbu}] [expr {double($monitor_y) / $macro_dbu}]] um"
