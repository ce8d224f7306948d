# Compact derivative: after global placement

set flow_dir $::env(PROJECT)/flow
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# collect the spares by group and copy
set spare_groups {}
foreach inst [$spare_block getInsts] {
    if {![regexp {^spare_([a-z]+)_([0-9]+)_} [$inst getName] -> group copy]} continue
    dict lappend spare_groups $group [list $copy $inst]
}
foreach group {island guard registers} {
    if {![dict exists $spare_groups $group]} { error "spares: no $group spares in the design" }
}

proc copies_of {entries} {
    set copies {}
    foreach entry [lsort -index 0 $entries] {
        dict lappend copies [lindex $entry 0] [lindex $entry 1]
    }
    return $copies
}

proc centre_of {insts} {
    if {![llength $insts]} { error "spares: centre of no cells" }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc core_box {} {
    return [[ord::get_db_block] getCoreArea]
}

# Spread cells over a square around a point, so that they add the given
# density to the cells already there, one placement row at a time.
proc spread {insts x y density obstacles} {
    set core [core_box]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set side [expr {sqrt($area / $density)}]
    set rows [expr {max(1, int(round($side / $row_height)))}]
    set row_cells {}
    set index 0
    foreach inst [lsort -command by_width $insts] {
        dict lappend row_cells [expr {$index % $rows}] $inst
        incr index
    }
    set height [expr {$rows * $row_height}]
    set x0 [expr {$x - $side / 2}]
    set y0 [expr {$y - $height / 2.0}]

    # Move the square by the shortest step that clears every obstacle: to
    # each side of each obstacle, and where two meet, to both at once.
    set x0 [expr {min(max($x0, [$core xMin]), [$core xMax] - $side)}]
    set y0 [expr {min(max($y0, [$core yMin]), [$core yMax] - $height)}]
    set xs [list $x0]
    set ys [list $y0]
    foreach box $obstacles {
        lassign $box x_min y_min x_max y_max
        lappend xs [expr {$x_min - $side}] $x_max
        lappend ys [expr {$y_min - $height}] $y_max
    }
    set best ""
    foreach candidate_x $xs {
        foreach candidate_y $ys {
            if {$candidate_x < [$core xMin] || $candidate_x + $side > [$core xMax]} continue
            if {$candidate_y < [$core yMin] || $candidate_y + $height > [$core yMax]} continue
            set step [expr {abs($candidate_x - $x0) + abs($candidate_y - $y0)}]
            if {$best ne "" && $step >= [lindex $best 2]} continue
            set clear_of_all 1
            foreach box $obstacles {
                lassign $box x_min y_min x_max y_max
                if {$candidate_x < $x_max && $candidate_x + $side > $x_min && $candidate_y < $y_max && $candidate_y + $height > $y_min} {
                    set clear_of_all 0
                    break
                }
            }
            if {$clear_of_all} { set best [list $candidate_x $candidate_y $step] }
        }
    }
    if {$best eq ""} {
        error "spares: no place near ([um $x] [um $y]) um clear of the macros and blockages"
    }
    lassign $best x0 y0
    dict for {row cells} $row_cells {
        set step [expr {$side / [llength $cells]}]
        set position 0
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            set cell_x [expr {int($x0 + ($position + 0.5) * $step - $width / 2.0)}]
            $inst setLocation $cell_x [expr {int($y0 + $row * $row_height)}]
            $inst setPlacementStatus PLACED
            incr position
        }
    }
    return [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $height}]]
}

proc by_width {first second} {
    return [expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}]
}

# Macros with room around them, and blockages, are kept clear of spares.
set clear [expr {round(3.0 * $spare_dbu)}]
set obstacles {}
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
}

# Islands and the cluster also keep out of the regions, whose members the
# legalizer keeps to themselves.
# Island spots keep out of the regions too, except the small handshake
# regions at the pins, which an island steps aside from (below).
set spread_obstacles $obstacles
set island_obstacles $obstacles
set ::spare_region_boxes {}
foreach region [$spare_block getRegions] {
    foreach box [$region getBoundaries] {
        set cleared [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
            [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
        lappend spread_obstacles $cleared
        if {[string match *_handshake [$region getName]]} {
            lappend ::spare_region_boxes $cleared
        } else {
            lappend island_obstacles $cleared
        }
    }
}

# Label guard cluster: halfway between the window register and the cells
# that read it, where global placement put the interpolator's first stage.
set window_flops {}
set first_stage {}
foreach inst [$spare_block getInsts] {
    if {![string match u_epe.window_* [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lappend window_flops $inst
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match spare_* [$reader getName]]} continue
        if {[string match SDF* [[$reader getMaster] getName]]} continue
        lappend first_stage $reader
    }
}
if {[llength $window_flops] < 64} {
    error "spares: found [llength $window_flops] window register flops, expected at least 64"
}
set first_stage [lsort -unique $first_stage]
lassign [centre_of $window_flops] window_x window_y
lassign [centre_of $first_stage] stage_x stage_y
set guard_x [expr {($window_x + $stage_x) / 2}]
set guard_y [expr {($window_y + $stage_y) / 2}]
set guard_cells [concat {*}[dict values [copies_of [dict get $spare_groups guard]]]]
set guard_box [spread $guard_cells $guard_x $guard_y 0.2 $spread_obstacles]
puts "spares: label guard cluster of [llength $guard_cells] cells from ([um [lindex $guard_box 0]] [um [lindex $guard_box 1]])\
    to ([um [lindex $guard_box 2]] [um [lindex $guard_box 3]]) um, between [llength $window_flops] window register flops\
    at ([um $window_x] [um $window_y]) and [llength $first_stage] readers at ([um $stage_x] [um $stage_y])"

# axil_clk flops beside the control register
set control_flops {}
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {[string match u_registers.point_records* $name] || [string match u_registers.feature_records* $name]
        || [string match u_registers.clear_counts_request* $name]} {
        lappend control_flops $inst
    }
}
if {[llength $control_flops] != 3} {
    error "spares: found [llength $control_flops] control register flops, expected 3"
}
lassign [centre_of $control_flops] control_x control_y
set register_cells [concat {*}[dict values [copies_of [dict get $spare_groups registers]]]]
spread $register_cells $control_x $control_y 0.2 $obstacles

# join the control register's region, if it has one
set control_group [[lindex $control_flops 0] getGroup]
if {$control_group ne "NULL"} {
    foreach inst $register_cells { $control_group addInst $inst }
}
puts "spares: [llength $register_cells] cells beside the control register at ([um $control_x] [um $control_y]) um[expr {$control_group ne "NULL" ? ", in region [[$control_group getRegion] getName]" : ""}]"

# Island spots lie on a square grid over the core, off the macros, their
# halo, the blockages and the regions. A spot that falls in a handshake
# region moves out past the region's nearest side, if that place is free. The pitch nearest 25 um that
# gives exactly one spot for each island is taken.
set island_copies [copies_of [dict get $spare_groups island]]
set island_count [dict size $island_copies]
proc point_free {x y boxes} {
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} { return 0 }
    }
    return 1
}
proc out_of_regions {x y obstacles regions} {
    set core [core_box]
    foreach box $regions {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
        set best ""
        foreach {distance nx ny} [list [expr {$x - $x_min}] [expr {$x_min - 1}] $y \
                                       [expr {$x_max - $x}] [expr {$x_max + 1}] $y \
                                       [expr {$y - $y_min}] $x [expr {$y_min - 1}] \
                                       [expr {$y_max - $y}] $x [expr {$y_max + 1}]] {
            if {$nx <= [$core xMin] || $nx >= [$core xMax] || $ny <= [$core yMin] || $ny >= [$core yMax]} continue
            if {![point_free $nx $ny $obstacles]} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
        if {$best eq ""} { return "" }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}
proc island_spots {pitch obstacles clear} {
    set core [core_box]
    set step [expr {round($pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set spots {}
    set width [expr {[$core dx] - 2 * $clear}]
    set height [expr {[$core dy] - 2 * $clear}]
    set columns [expr {$width / $step + 1}]
    set rows [expr {$height / $step + 1}]
    set x0 [expr {[$core xMin] + $clear + ($width - ($columns - 1) * $step) / 2}]
    set y0 [expr {[$core yMin] + $clear + ($height - ($rows - 1) * $step) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $column * $step}]
            set y [expr {$y0 + $row * $step}]
            set moved [out_of_regions $x $y $obstacles $::spare_region_boxes]
            if {$moved eq ""} continue
            lassign $moved x y
            if {[point_free $x $y $obstacles]} { lappend spots [list $x $y] }
        }
    }
    return $spots
}

set island_pitch ""
for {set offset 0} {$offset <= 40} {incr offset} {
    foreach pitch [list [expr {25.0 + 0.1 * $offset}] [expr {25.0 - 0.1 * $offset}]] {
        if {[llength [island_spots $pitch $island_obstacles $clear]] == $island_count} {
            set island_pitch $pitch
            break
        }
    }
    if {$island_pitch ne ""} break
}
if {$island_pitch eq ""} {
    error "spares: no pitch from 21 to 29 um gives $island_count island spots (25 um gives [llength [island_spots 25.0 $island_obstacles $clear]])"
}
set spot_index 0
set spots [island_spots $island_pitch $island_obstacles $clear]
dict for {copy cells} $island_copies {
    lassign [lindex $spots $spot_index] x y
    spread $cells $x $y 0.3 $spread_obstacles
    incr spot_index
}
puts "spares: $island_count islands at a pitch of [format %.1f $island_pitch] um"

# Spare gates and ties stay as they are. Flops go free for the scan
# stitch and the tree builder, and their scan enables, tied low until now,
# join scan_en as the swapped flops' do.
set scan_enable [[$spare_block findBTerm scan_en] getNet]
set held 0
set freed 0
dict for {group entries} $spare_groups {
    foreach entry $entries {
        set inst [lindex $entry 1]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            [$inst findITerm SE] connect $scan_enable
            incr freed
        } else {
            $inst setDoNotTouch 1
            incr held
        }
    }
}
puts "spares: $held spare gates and ties dont_touch, $freed spare flops free"

# each functional input's nearest capture register within about 14 um of
# its pin
source $::env(PROJECT)/flow/compact/capture_pull.tcl

source $flow_dir/scan_stitch.tcl
source $flow_dir/report_place.tcl
