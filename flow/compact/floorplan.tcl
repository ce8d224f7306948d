# Compact derivative: macro placement, keep-out and channel mouths

# Revision A's floorplan script places every bank, line buffer, queue and
# FIFO from the core's size and finds them by query.
source $::env(PROJECT)/flow/floorplan.tcl

# Move the contour queue by a few sites, so that its pin edge lies midway
# between two M5 tracks as the banks' pin edges do. With the edge on a track
# the router left 316 corner spacing faults between the pins' wires and the
# macro's own M4 supply pins (run compact_full_1).
set queue_inst [lindex $queue 0]
set m5_pitch 0
set m5_origin 0
foreach grid [$macro_block getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne "M5"} continue
    lassign [$grid getGridPatternX 0] m5_origin count m5_pitch
}
if {$m5_pitch == 0} { error "floorplan: no M5 track grid" }
set site_width [[[lindex [$macro_block getRows] 0] getSite] getWidth]
set best ""
for {set step -4} {$step <= 4} {incr step} {
    set edge [expr {[[$queue_inst getBBox] xMax] + $step * $site_width}]
    set off [expr {abs((($edge - $m5_origin) % $m5_pitch) - $m5_pitch / 2.0)}]
    if {$best eq "" || $off < [lindex $best 1]} { set best [list $step $off] }
}
set queue_box [$queue_inst getBBox]
set queue_x [expr {([$queue_box xMin] + [lindex $best 0] * $site_width - [$core_box xMin]) / double($macro_dbu)}]
set queue_y [expr {([$queue_box yMin] - [$core_box yMin]) / double($macro_dbu)}]
$queue_inst setPlacementStatus PLACED
put_macro $queue_inst $queue_x $queue_y MY
puts [format "floorplan: contour queue moved %d sites, pin edge %.3f um from the middle between M5 tracks" \
    [lindex $best 0] [expr {[lindex $best 1] / double($macro_dbu)}]]

# A soft placement blockage along the contour queue's pin edge, 5 um wide:
# the first record run's global route left 5 tracks of overflow there, among
# the queue's 128 M4 pins, the EPE unit and the spare cluster, which a 3 um
# strip cleared (run compact_record); with the handshake regions a trial
# placement left 3 tracks there again, and a 5 um strip took them away.
set queue_box [$queue_inst getBBox]
set strip [expr {round(5.0 * $macro_dbu)}]
set pin_blockage [odb::dbBlockage_create $macro_block [$queue_box xMax] [$queue_box yMin] \
    [expr {[$queue_box xMax] + $strip}] [$queue_box yMax]]
$pin_blockage setSoft
puts "floorplan: soft blockage along the contour queue's pin edge"

# Soft placement blockages over the mouth of each bank channel, where the
# twelve banks' buses leave their channel for the centre band. Revision A
# left one track of global-route overflow on M4 at the middle south mouth.
# Each covers the channel's width and reaches mouth_depth into the centre
# band and mouth_depth back into the channel. The global placer keeps
# cells out of them and legalization may still use them.
set mouth_depth 4.0
set mouths {}
foreach inst [$macro_block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    # the west bank of each pair is mirrored; its channel lies east of it
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set x0 [$box xMax]
    set x1 [expr {$x0 + round($channel * $macro_dbu)}]
    if {[$box yMin] <= [$core_box yMin]} {
        set edge [$box yMax]
        set y0 [expr {$edge - round($mouth_depth * $macro_dbu)}]
        set y1 [expr {$edge + round($mouth_depth * $macro_dbu)}]
        set side south
    } else {
        set edge [$box yMin]
        set y0 [expr {$edge - round($mouth_depth * $macro_dbu)}]
        set y1 [expr {$edge + round($mouth_depth * $macro_dbu)}]
        set side north
    }
    set blockage [odb::dbBlockage_create $macro_block $x0 $y0 $x1 $y1]
    $blockage setSoft
    lappend mouths [format "%s (%.2f %.2f) (%.2f %.2f)" $side [expr {double($x0) / $macro_dbu}] \
        [expr {double($y0) / $macro_dbu}] [expr {double($x1) / $macro_dbu}] [expr {double($y1) / $macro_dbu}]]
}
if {[llength $mouths] != 6} {
    error "floorplan: found [llength $mouths] bank channel mouths, expected 6"
}
foreach mouth $mouths { puts "floorplan: soft blockage over the $mouth channel mouth" }
source $::env(PROJECT)/flow/compact/pins.tcl
source $::env(PROJECT)/flow/compact/regions.tcl
