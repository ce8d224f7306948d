# Label guard ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_thread_count 8
set_propagated_clock [all_clocks]

# The layout bound that kept the interpolator's first stage short, to leave
# room for this guard, gives way to the period now that the guard is in.
set window_register [get_cells -regexp {u_epe\.window_.*}]
set first_products [get_cells -regexp {u_epe\.u_interpolator\.product_(sum|carry)_q.*}]
unset_path_exceptions -from $window_register -to $first_products

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
set max_added 150
set max_moved 300

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# record where every cell stands before the change
set start_place {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_place] cells in the start database"

# Fillers make way for the new cells and are placed again after routing.
remove_fillers
global_route -start_incremental

# read the patch
set channel [open $::env(ECO_PATCH)]
set records [split [string trim [read $channel]] \n]
close $channel

# apply it: new nets and cells, their pins, and pins that change nets
set new_cells {}
set new_flops {}
set touched {}
foreach record $records {
    set fields [lassign $record kind]
    switch $kind {
        net {
            set name [lindex $fields 0]
            if {[$block findNet $name] ne "NULL"} { error "eco: net $name is already in the design" }
            odb::dbNet_create $block $name
        }
        cell {
            lassign $fields name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no cell $master_name" }
            if {[$block findInst $name] ne "NULL"} { error "eco: cell $name is already in the design" }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        pin - move {
            lassign $fields inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "eco: $record names what the design lacks" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
            if {$kind eq "move"} {
                set old [$iterm getNet]
                if {$old eq "NULL"} { error "eco: $inst_name/$pin_name is on no net" }
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        flop {
            set fields [lassign $fields name]
            lappend new_flops [list [$block findInst $name] $fields]
        }
        default { error "eco: unknown patch record $kind" }
    }
}
puts "eco: [llength $new_cells] cells added, [dict size $touched] nets touched"

# Sweep the logic that lost its last load, back towards the registers.
set removed 0
set queue [dict keys $touched]
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
            error "eco: [$inst getName] drives nothing after the change"
        }
        if {[lsearch -exact $new_cells $inst] >= 0} {
            error "eco: new cell [$inst getName] drives nothing"
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend queue [$input getName]
                dict set touched [$input getName] 1
            }
        }
        puts "eco: removed [$inst getName] ([$master getName])"
        odb::dbInst_destroy $inst
        incr removed
    }
    dict unset touched $net_name
    odb::dbNet_destroy $net
}
puts "eco: $removed cells without loads removed"

# Place each new cell at the middle of what it connects to, new cells
# following the old ones over a few rounds. On nets of more than 16 pins
# (resets, enables) only the driver pulls.
set place {}
foreach inst $new_cells {
    $inst setLocation 0 0
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set others [$net getITerms]
            if {[llength $others] > 16} {
                set others [driver_of $net]
            }
            foreach other $others {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $place [$other_inst getName]]} {
                    lassign [dict get $place [$other_inst getName]] x y
                } elseif {[lsearch -exact $new_cells $other_inst] >= 0} {
                    continue
                } else {
                    lassign [center $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} { error "eco: [$inst getName] connects to nothing placed" }
    $inst setLocation {*}[dict get $place [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Follow a register's QN through buffers to the next scan input, or to
# the cell that drives the chain's scan output.
proc scan_next {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {[llength [$output getBTerms]]} { return $iterm }
                if {[regexp {^(BUF|HB)} $master]} { lappend nets $output }
            }
        }
    }
    return ""
}

# Hang each new flop on the clock leaf of a register that shares its clock,
# put it into that register's chain right behind it, and place it beside
# that register, so that the leaf gains no long branch. A register of the
# flop's own unit is taken unless one of another unit lies more than 10 um
# nearer to the flop's loads.
set unit_reach [expr {10 * [$block getDbUnitsPerMicron]}]
foreach entry $new_flops {
    lassign $entry flop siblings
    lassign [dict get $place [$flop getName]] x y
    set unit [lindex [split [$flop getName] .] 0]
    set best {"" Inf}
    set best_unit {"" Inf}
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL" || ![string match SDF* [[$sibling getMaster] getName]]} continue
        lassign [center $sibling] sibling_x sibling_y
        set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
        set same [string equal [lindex [split $name .] 0] $unit]
        if {$distance >= [lindex $best 1] && (!$same || $distance >= [lindex $best_unit 1])} continue
        if {[scan_next $sibling] eq ""} continue
        if {$distance < [lindex $best 1]} { set best [list $sibling $distance] }
        if {$same && $distance < [lindex $best_unit 1]} { set best_unit [list $sibling $distance] }
    }
    if {[lindex $best 0] eq ""} { error "eco: no scan register shares the clock of [$flop getName]" }
    if {[lindex $best_unit 0] ne "" && [lindex $best_unit 1] <= [lindex $best 1] + $unit_reach} {
        set best $best_unit
    }
    lassign $best sibling distance
    set clock_net [[$sibling findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$sibling findITerm SE] getNet]
    set next [scan_next $sibling]
    set link [$next getNet]
    [$flop findITerm SI] connect $link
    $next disconnect
    $next connect [[$flop findITerm QN] getNet]
    foreach net [list $clock_net $link [[$flop findITerm QN] getNet]] {
        dict set touched [$net getName] 1
    }
    $flop setLocation {*}[$sibling getLocation]
    puts [format "eco: %s on %s beside %s, %.1f um from its loads, scan in behind it, out to %s/%s" \
        [$flop getName] [$clock_net getName] [$sibling getName] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}] \
        [[$next getInst] getName] [[$next getMTerm] getName]]
}

# Legalize the new cells alone: every other cell is locked meanwhile.
proc legalize_new {new_cells} {
    set unlocked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take the wires off the touched nets and let the global route follow.
proc reroute {touched} {
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed nets removed"
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "eco: %s, %s corner: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" \
            $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# Nets reached from a net through buffers, which carry the same value.
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} { lappend tree $output }
        }
    }
    return $tree
}

proc net_source {net} {
    set driver [driver_of $net]
    if {$driver ne ""} { return [center [$driver getInst]] }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

legalize_new $new_cells

# A new input on a port or on a net of more than 16 pins takes the point of
# that net's buffer tree nearest to it, so that ports keep their buffers
# and wide nets gain no long branch.
set rehung 0
foreach inst $new_cells {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_net_* [$net getName]]} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set port [llength [$net getBTerms]]
        if {!$port && [llength [$net getITerms]] <= 16} continue
        set tree [buffer_tree $net]
        if {$port && [llength $tree] > 1} { set tree [lrange $tree 1 end] }
        set best $net
        set best_distance Inf
        foreach candidate $tree {
            lassign [net_source $candidate] source_x source_y
            set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched [$net getName] 1
            dict set touched [$best getName] 1
            incr rehung
        }
    }
}
puts "eco: $rehung inputs moved to nearer points of their nets' buffer trees"

reroute $touched
report_slack "after the edit"

# Repair slew, load and timing where the change reaches: every cell of the
# start and every net that the change left alone is held for the repair.
# Slew and load keep a tenth of their limits for the step from global
# routes to extracted wires.
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
source $::env(ECO_REPAIR_TCL)
foreach object $held {
    $object setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $start_place [$inst getName]]} continue
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    lappend new_cells $inst
    incr repaired
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
puts "eco: repair added $repaired cells"
legalize_new $new_cells
reroute $touched
report_slack "after repair"
report_checks -path_delay max -corner slow -through [get_pins -of_objects $new_cells -filter "direction == output"] \
    -group_path_count 5 -fields {slew cap fanout} > $report_dir/eco_grt_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $new_cells -filter "direction == output"] \
    -group_path_count 5 > $report_dir/eco_grt_hold.rpt

# count what was added and what moved
set moved {}
dict for {name before} $start_place {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $before} { lappend moved $name }
}
set added [llength $new_cells]
puts "eco: cells added $added (at most $max_added), moved [llength $moved] (at most $max_moved), removed $removed"
foreach name [lrange $moved 0 9] { puts "eco: moved $name" }
if {$added > $max_added || [llength $moved] > $max_moved} {
    error "eco: the change exceeds its budget of cells"
}

# route the touched nets in detail, and fill the rows again
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set channel [open $report_dir/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations routing violations left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the routed change on extracted wires, each corner reading the
# parasitics on its own as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_route.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_slack "after detailed routing, extracted"
set channel [open $report_dir/eco_summary.txt w]
puts $channel "cells_added $added"
puts $channel "cells_moved [llength $moved]"
puts $channel "cells_removed $removed"
puts $channel "cells_added_by_repair $repaired"
puts $channel "route_violations $violations"
foreach corner {slow fast} {
    puts $channel [format "setup_wns_ps_%s %.1f" $corner [worst_slack -max -corner $corner]]
    puts $channel [format "setup_tns_ps_%s %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $channel [format "hold_wns_ps_%s %.1f" $corner [worst_slack -min -corner $corner]]
    puts $channel [format "hold_tns_ps_%s %.1f" $corner [total_negative_slack -min -corner $corner]]
}
close $channel
report_checks -path_delay max -corner slow -through [get_pins -of_objects $new_cells -filter "direction == output"] \
    -group_path_count 5 -fields {slew cap fanout} > $report_dir/eco_route_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects $new_cells -filter "direction == output"] \
    -group_path_count 5 > $report_dir/eco_route_hold.rpt
if {$violations > 0} {
    error "eco: the detailed route left $violations violations"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "eco: done"
