# Layout targets that sign-off does not measure

set def_file $::env(FINAL_DEF)
set netlist_file $::env(SYNTH_NETLIST)
# A placed layout is measured before its clock trees and extraction, so
# the items on them wait for the final layout.
set stage [expr {[info exists ::env(MEASURE_STAGE)] ? $::env(MEASURE_STAGE) : "final"}]
if {$stage ni {final placed}} { error "measure: unknown stage $stage" }
set spef_dir [expr {$stage eq "final" ? $::env(SPEF_DIR) : ""}]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
set reference_def [expr {[info exists ::env(REFERENCE_DEF)] ? $::env(REFERENCE_DEF) : ""}]
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : ""}]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "measure: $failures targets missed"
        exit 1
    }
    puts "measure: all targets met"
    exit 0
}

set inputs [list $def_file $netlist_file $sdc_file]
if {$stage eq "final"} { lappend inputs $spef_dir/stonewall_epe_slow.spef $spef_dir/stonewall_epe_fast.spef }
if {$reference_def ne ""} { lappend inputs $reference_def }
if {$pin_table ne ""} { lappend inputs $pin_table }
foreach file $inputs {
    if {![file readable $file]} { error "measure: $file is missing" }
}

# read the kit at both corners and the final layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros { read_liberty -corner $corner $lib_dir/$macro.lib }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [um2 $core]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline_ratio [expr {abs($ratio - 1.3) <= 0.013}] [format "core ratio %.4f (1.3 within 1%%)" $ratio]

# A layout in the reference's outline keeps its pins and its M8 and M9
# supply straps, on which the bump array lands.
if {$reference_def ne ""} {
    # Read the reference into a database of its own, so that the measured
    # design and its timing stay as they are.
    set reference_db [odb::dbDatabase_create]
    odb::read_lef $reference_db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { odb::read_lef $reference_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro $macros { odb::read_lef $reference_db $platform/lef/$macro.lef }
    set reference_chip [odb::read_def [$reference_db getTech] $reference_def]
    if {$reference_chip eq "NULL" || [$reference_chip getBlock] eq "NULL"} { error "measure: no design read from $reference_def" }
    set reference [$reference_chip getBlock]
    puts [format "info  %-22s %s (design %s)" reference_def $reference_def [$reference getName]]

    proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
    proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    proc corners_um {box} { lassign [corners $box] x0 y0 x1 y1; return "([um $x0] [um $y0]) ([um $x1] [um $y1])" }

    # compare the die and core boxes
    set layout_outline "die [corners_um $die], core [corners_um $core]"
    set reference_outline "die [corners_um [$reference getDieArea]], core [corners_um [$reference getCoreArea]]"
    if {$layout_outline eq $reference_outline} {
        verdict outline 1 "$layout_outline as in the reference"
    } else {
        verdict outline 0 "$layout_outline, reference $reference_outline"
    }

    # The database holds pin shapes at their placed location, so equal boxes
    # mean equal layer, shape, location and orientation.
    proc pin_shapes {block} {
        set shapes {}
        foreach bterm [$block getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [expr {[$box isVia] ? "via [[$box getTechVia] getName]" : [[$box getTechLayer] getName]}]
                    lappend boxes [list $layer {*}[corners $box]]
                }
            }
            dict set shapes [$bterm getName] [lsort $boxes]
        }
        return $shapes
    }
    proc pin_place {boxes} {
        if {![llength $boxes]} { return "unplaced" }
        set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
        set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]] + [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]) / 2}]
        return "([um $x] [um $y]) on [join $layers /]"
    }
    set layout_pins [pin_shapes $block]
    set reference_pins [pin_shapes $reference]
    set pin_differences {}
    set identical 0
    dict for {name boxes} $reference_pins {
        if {![dict exists $layout_pins $name]} {
            lappend pin_differences "$name missing"
        } elseif {[dict get $layout_pins $name] ne $boxes} {
            lappend pin_differences "$name at [pin_place [dict get $layout_pins $name]], reference [pin_place $boxes]"
        } else {
            incr identical
        }
    }
    dict for {name boxes} $layout_pins {
        if {![dict exists $reference_pins $name]} { lappend pin_differences "$name not in the reference" }
    }
    set pin_count [dict size $reference_pins]
    set pin_detail [format "%d of %d reference pins identical, %d in the layout" $identical $pin_count [dict size $layout_pins]]
    if {[llength $pin_differences]} { append pin_detail ": [join [lrange $pin_differences 0 2] {, }]" }
    verdict pins [expr {$pin_count > 0 && ![llength $pin_differences]}] $pin_detail

    # Pins that touch the die edge, sorted by edge and then by position
    # along it. Supply pins inside the die are left out.
    proc edge_order {block} {
        set die [$block getDieArea]
        set order [dict create north {} east {} south {} west {}]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                if {![llength [$bpin getBoxes]]} continue
                set box [$bpin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box yMax] >= [$die yMax]} {
                    dict lappend order north [list $x [$bterm getName]]
                } elseif {[$box xMax] >= [$die xMax]} {
                    dict lappend order east [list $y [$bterm getName]]
                } elseif {[$box yMin] <= [$die yMin]} {
                    dict lappend order south [list $x [$bterm getName]]
                } elseif {[$box xMin] <= [$die xMin]} {
                    dict lappend order west [list $y [$bterm getName]]
                }
            }
        }
        dict map {side pins} $order { lmap pin [lsort -integer -index 0 [lsort -index 1 $pins]] { lindex $pin 1 } }
    }
    set layout_order [edge_order $block]
    set reference_order [edge_order $reference]
    set order_differences {}
    set order_counts {}
    set edge_pins 0
    foreach side {north east south west} {
        # leave out pins missing from either layout, which the pins item names
        set layout_names [lmap name [dict get $layout_order $side] { if {![dict exists $reference_pins $name]} continue; set name }]
        set reference_names [lmap name [dict get $reference_order $side] { if {![dict exists $layout_pins $name]} continue; set name }]
        lappend order_counts "$side [llength $reference_names]"
        incr edge_pins [llength $reference_names]
        if {$layout_names eq $reference_names} continue
        set places {}
        for {set index 0} {$index < max([llength $layout_names], [llength $reference_names])} {incr index} {
            if {[lindex $layout_names $index] ne [lindex $reference_names $index]} { lappend places $index }
        }
        lassign $places first second
        if {[llength $places] == 2 && [llength $layout_names] == [llength $reference_names]
                && [lindex $layout_names $first] eq [lindex $reference_names $second]
                && [lindex $layout_names $second] eq [lindex $reference_names $first]} {
            lappend order_differences "[lindex $reference_names $first] and [lindex $reference_names $second] swapped on the $side edge"
        } else {
            set layout_name [lindex $layout_names $first]
            set reference_name [lindex $reference_names $first]
            lappend order_differences [format "%s edge differs from place %d: %s, reference %s" $side [expr {$first + 1}] \
                [expr {$layout_name eq "" ? "no pin" : $layout_name}] [expr {$reference_name eq "" ? "no pin" : $reference_name}]]
        }
    }
    set order_detail "$edge_pins edge pins ([join $order_counts {, }])"
    if {[llength $order_differences]} {
        append order_detail ": [join [lrange $order_differences 0 2] {, }]"
    } else {
        append order_detail " in the reference order"
    }
    verdict pin_order [expr {$edge_pins > 0 && ![llength $order_differences]}] $order_detail

    # collect the M8 and M9 straps of both supplies and the V8 vias between them
    proc strap_shapes {block} {
        set shapes {}
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} {
                        set via [$wire getTechVia]
                        if {$via eq "NULL"} { set via [$wire getBlockVia] }
                        if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} continue
                        set boxes [lsort [lmap box [$via getBoxes] { list [[$box getTechLayer] getName] {*}[corners $box] }]]
                        dict set shapes [list $net_name V8 {*}[$wire getViaXY] $boxes] 1
                    } elseif {[[$wire getTechLayer] getName] in {M8 M9}} {
                        dict set shapes [list $net_name [[$wire getTechLayer] getName] {*}[corners $wire]] 1
                    }
                }
            }
        }
        return $shapes
    }
    proc strap_counts {shapes} {
        set counts [dict create M8 0 M9 0 V8 0]
        foreach shape [dict keys $shapes] { dict incr counts [lindex $shape 1] }
        return $counts
    }
    proc strap_text {shape} {
        lassign $shape net layer x0 y0 x1 y1
        if {$layer eq "V8"} { return "$net V8 at ([um $x0] [um $y0])" }
        return "$net $layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
    }
    set layout_straps [strap_shapes $block]
    set reference_straps [strap_shapes $reference]
    set missing [lmap shape [dict keys $reference_straps] { if {[dict exists $layout_straps $shape]} continue; set shape }]
    set extra [lmap shape [dict keys $layout_straps] { if {[dict exists $reference_straps $shape]} continue; set shape }]
    set strap_detail [format "%d M8 and %d M9 stripes, %d V8 vias of VDD and VSS in the reference" {*}[dict values [strap_counts $reference_straps]]]
    if {[llength $missing] || [llength $extra]} {
        append strap_detail [format ", %d M8, %d M9, %d V8 in the layout, %d missing, %d extra" \
            {*}[dict values [strap_counts $layout_straps]] [llength $missing] [llength $extra]]
        if {[llength $missing]} { append strap_detail ", first missing [strap_text [lindex $missing 0]]" }
        if {[llength $extra]} { append strap_detail ", first extra [strap_text [lindex $extra 0]]" }
    } else {
        append strap_detail ", all identical"
    }
    verdict power_straps [expr {[dict size $reference_straps] > 0 && ![llength $missing] && ![llength $extra]}] $strap_detail
}

# utilization at the start: synthesized cells and macros over the core
set synth_area 0.0
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
close $channel
if {$synth_area == 0.0} { error "measure: no cells read from $netlist_file" }
set start_utilization [expr {100.0 * $synth_area / $core_area}]
# 52% sized revision A's die. A layout that keeps a reference outline can't
# choose its die, so there it may only start no fuller than that.
if {$reference_def eq ""} {
    verdict start_utilization [expr {abs($start_utilization - 52.0) <= 1.0}] \
        [format "%.2f%% (52 within a point)" $start_utilization]
} else {
    verdict start_utilization [expr {$start_utilization <= 53.0}] \
        [format "%.2f%% (at most 53 in the reference outline)" $start_utilization]
}

# Final utilization counts every placed cell, taps and macros included,
# but not fill or decap.
set final_area 0.0
set cells 0
set slvt 0
set lvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set final_area [expr {$final_area + [um2 [$inst getBBox]]}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt } elseif {[string match *_L $name]} { incr lvt }
}
set final_utilization [expr {100.0 * $final_area / $core_area}]
puts [format "info  %-22s %.2f%% (%.0f of %.0f um2)" final_utilization $final_utilization $final_area $core_area]
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$slvt_share <= 28.0}] \
    [format "%.1f%% of %d cells SLVT, %.1f%% LVT (at most 28%% SLVT)" $slvt_share $cells [expr {100.0 * $lvt / $cells}]]

# Monitor keep-out: no cell in the core's south-west 15 um square and no
# wire on M1 to M4 between the die corner and the square's far edges.
set keep_x [expr {[$core xMin] + round(15.0 * $dbu)}]
set keep_y [expr {[$core yMin] + round(15.0 * $dbu)}]
proc overlaps_keepout {x_min y_min x_max y_max} {
    global keep_x keep_y die
    expr {$x_min < $keep_x && $y_min < $keep_y && $x_max > [$die xMin] && $y_max > [$die yMin]}
}
proc inside_keepout {box} {
    overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells inside [lrange $intruders 0 2]"
set wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [inside_keepout $wire]} { incr wires }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # walk the routed paths segment by segment
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        }
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$last ne "" && [lindex $last 2] eq $layer && $layer in {M1 M2 M3 M4}} {
            lassign $last last_x last_y
            if {[overlaps_keepout [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                     [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]} { incr wires }
        }
        set last [list $x $y $layer]
    }
}
verdict keepout_wires [expr {$wires == 0}] "$wires wire segments and supply shapes on M1 to M4 inside"

# Room for revision B: the cell density in the box that holds the middle
# 90% of the EPE unit's named cells in each direction, fill left out.
set epe_x {}
set epe_y {}
foreach inst [$block getInsts] {
    if {![string match {u_epe.*} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend epe_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend epe_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set epe_count [llength $epe_x]
if {$epe_count < 100} { error "measure: only $epe_count cells of the EPE unit found" }
set epe_x [lsort -integer $epe_x]
set epe_y [lsort -integer $epe_y]
set low [expr {int(0.05 * $epe_count)}]
set high [expr {int(0.95 * $epe_count)}]
lassign [list [lindex $epe_x $low] [lindex $epe_y $low] [lindex $epe_x $high] [lindex $epe_y $high]] x0 y0 x1 y1
set epe_cell_area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set overlap_y [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
        set epe_cell_area [expr {$epe_cell_area + double($overlap_x) * $overlap_y}]
    }
}
set epe_density [expr {100.0 * $epe_cell_area / (double($x1 - $x0) * ($y1 - $y0))}]
verdict epe_density [expr {$epe_density <= 60.0}] [format "%.1f%% in %.1f x %.1f um around %d cells of u_epe (at most 60%%)" \
    $epe_density [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $epe_count]

# The pin table's items: each edge's pins in the table's order, and each
# functional input captured near its pin
if {$pin_table ne ""} {
    set table_rows {}
    set table_channel [open $pin_table]
    while {[gets $table_channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 6 || [lindex $line 0] ni {north east south west} || ![string is integer -strict [lindex $line 1]]} {
            error "measure: can't read the pin table line '$line' in $pin_table"
        }
        lappend table_rows $line
    }
    close $table_channel
    if {![llength $table_rows]} { error "measure: no pins in $pin_table" }
    puts [format "info  %-22s %s, %d pins" pin_table $pin_table [llength $table_rows]]

    # The table itself: places 1, 2, 3 on each edge, and within a group each
    # bus from its lowest bit upwards, one bit at a time. A stream's
    # handshake may stand between two bits.
    set table_faults {}
    set last_bit [dict create]
    set table_order [dict create north {} east {} south {} west {}]
    foreach row $table_rows {
        lassign $row side place group use direction name
        dict lappend table_order $side $name
        if {$place != [llength [dict get $table_order $side]]} {
            lappend table_faults "$name is place $place on the $side edge, expected [llength [dict get $table_order $side]]"
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            if {[dict exists $last_bit $group $bus]} {
                lassign [dict get $last_bit $group $bus] last_side last_place last
                if {$last_side ne $side || $place <= $last_place || $bit != $last + 1} {
                    lappend table_faults "$name follows $bus\[$last\] out of bit order"
                }
            }
            dict set last_bit $group $bus [list $side $place $bit]
        }
    }

    # the layout's signal pins on each edge, west to east and south to north
    set layout_order [dict create north {} east {} south {} west {}]
    set pin_centres [dict create]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1 || ![llength [[lindex $bpins 0] getBoxes]]} {
            lappend table_faults "[$bterm getName] has [llength $bpins] placed pins"
            continue
        }
        set box [[lindex $bpins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict set pin_centres [$bterm getName] [list $x $y]
        if {[$box yMax] >= [$die yMax]} {
            dict lappend layout_order north [list $x [$bterm getName]]
        } elseif {[$box xMax] >= [$die xMax]} {
            dict lappend layout_order east [list $y [$bterm getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
            dict lappend layout_order south [list $x [$bterm getName]]
        } elseif {[$box xMin] <= [$die xMin]} {
            dict lappend layout_order west [list $y [$bterm getName]]
        } else {
            lappend table_faults "[$bterm getName] is off the die edge"
        }
    }
    set order_counts {}
    foreach side {north east south west} {
        set pins [lsort -integer -index 0 [dict get $layout_order $side]]
        for {set index 1} {$index < [llength $pins]} {incr index} {
            if {[lindex $pins $index 0] == [lindex $pins [expr {$index - 1}] 0]} {
                lappend table_faults "[lindex $pins $index 1] shares its place with [lindex $pins [expr {$index - 1}] 1]"
            }
        }
        set layout_names [lmap pin $pins { lindex $pin 1 }]
        set table_names [dict get $table_order $side]
        lappend order_counts "$side [llength $layout_names]"
        if {$layout_names eq $table_names} continue
        for {set index 0} {[lindex $layout_names $index] eq [lindex $table_names $index]} {incr index} {}
        set layout_name [lindex $layout_names $index]
        set table_name [lindex $table_names $index]
        lappend table_faults [format "%s edge differs from place %d: %s, table %s" $side [expr {$index + 1}] \
            [expr {$layout_name eq "" ? "no pin" : $layout_name}] [expr {$table_name eq "" ? "no pin" : $table_name}]]
    }
    set order_detail "[dict size $pin_centres] signal pins ([join $order_counts {, }])"
    if {[llength $table_faults]} {
        append order_detail ": [join [lrange $table_faults 0 2] {, }]"
    } else {
        append order_detail " in the table's order, each bus in bit order"
    }
    verdict pin_table_order [expr {![llength $table_faults]}] $order_detail

    # A functional input is captured by the registers, clock gates and
    # macros that it reaches through combinational cells in functional mode.
    # The test controls are held at 0 for the search, so that the scan
    # bypass of each reset synchronizer does not count. An input's distance
    # is the Manhattan distance from its pin's centre to the farthest of
    # these capture pins. An input counts as captured at the nearest of
    # them: a handshake, reset or address bit enables registers across its
    # whole interface, so its farthest capture pin is reported beside it
    # and not judged.
    set capture_bound 20.0
    set register_masters [dict create]
    foreach register [all_registers] { dict set register_masters [get_property $register ref_name] 1 }
    if {![dict size $register_masters]} { error "measure: no registers found in $def_file" }
    set test_controls [get_ports {scan_en scan_mode}]
    if {[llength $test_controls] != 2} { error "measure: scan_en or scan_mode missing from $def_file" }
    set_case_analysis 0 $test_controls
    proc capture_pins {net_name} {
        set captures {}
        set queue [get_nets -quiet $net_name]
        if {[llength $queue] != 1} { error "measure: no single net $net_name in the timing graph" }
        set seen [dict create [get_full_name $queue] 1]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[[sta::sta_to_db_inst $cell] getMaster] eq "NULL"} { error "measure: no master for [get_full_name $cell]" }
                if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [dict exists $::register_masters [get_property $cell ref_name]]} {
                    lappend captures [sta::sta_to_db_pin $pin]
                    continue
                }
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    set passes 0
                    foreach edge [join [get_timing_edges -from $pin -to $output]] {
                        if {![$edge is_disabled_constant]} { set passes 1; break }
                    }
                    if {!$passes} continue
                    set next [get_nets -quiet -of_objects $output]
                    if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
                    dict set seen [get_full_name $next] 1
                    lappend queue $next
                }
            }
        }
        return $captures
    }
    set far {}
    set unreached {}
    set unused {}
    set worst_by_group [dict create]
    set spread_by_group [dict create]
    set group_inputs [dict create]
    set group_far [dict create]
    set measured 0
    foreach row $table_rows {
        lassign $row side place group use direction name
        if {$use ne "function" || $direction ne "input"} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || ![dict exists $pin_centres $name]} { lappend unreached "$name not placed"; continue }
        lassign [dict get $pin_centres $name] pin_x pin_y
        if {![llength [[$bterm getNet] getITerms]]} { lappend unused $name; continue }
        set captures [capture_pins [[$bterm getNet] getName]]
        if {![llength $captures]} { lappend unreached "$name reaches no register"; continue }
        set worst ""
        set spread ""
        foreach iterm $captures {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "measure: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$worst eq "" || $distance < [lindex $worst 0]} {
                set worst [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [llength $captures]]
            }
            if {$spread eq "" || $distance > $spread} { set spread $distance }
        }
        incr measured
        lassign $worst distance capture count
        dict incr group_inputs $group
        dict incr group_far $group 0
        if {$distance > $capture_bound} {
            lappend far [format "%s %.1f um to %s" $name $distance $capture]
            dict incr group_far $group
        }
        if {![dict exists $worst_by_group $group] || $distance > [lindex [dict get $worst_by_group $group] 0]} {
            dict set worst_by_group $group [list $distance $name $capture $count]
        }
        if {![dict exists $spread_by_group $group] || $spread > [lindex [dict get $spread_by_group $group] 0]} {
            dict set spread_by_group $group [list $spread $name]
        }
    }
    dict for {group worst} $worst_by_group {
        lassign $worst distance name capture count
        lassign [dict get $spread_by_group $group] spread spread_name
        puts [format "info  %-22s %d of %d inputs captured farther than %.0f um, worst %.1f um from %s to %s (nearest of %d capture pins); farthest capture pin %.1f um (%s)" \
            "capture_$group" [dict get $group_far $group] [dict get $group_inputs $group] $capture_bound $distance $name $capture $count \
            $spread $spread_name]
    }
    if {[llength $unused]} {
        puts [format "info  %-22s %d functional inputs drive no cell: %s" unused_inputs [llength $unused] [join $unused { }]]
    }
    set capture_detail [format "%d functional inputs" $measured]
    if {[llength $unreached]} {
        append capture_detail ", [llength $unreached] not measured: [join [lrange $unreached 0 2] {, }]"
    }
    if {[llength $far]} {
        append capture_detail ", [llength $far] farther than [format %.0f $capture_bound] um: [join [lrange $far 0 2] {, }]"
    } else {
        append capture_detail [format ", every capture within %.0f um" $capture_bound]
    }
    verdict capture_distance [expr {$measured > 0 && ![llength $far] && ![llength $unreached]}] $capture_detail
    unset_case_analysis $test_controls
}

if {$stage eq "placed"} {
    puts "info  stage placed: clock trees, chamfer loop and register clock balance are measured on the final layout"
    finish
}

# Clock trees on extracted wires: insertion delay is the mean arrival at
# the registers, skew the spread of their arrivals.
read_sdc $sdc_file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $spef_dir/stonewall_epe_$corner.spef }
foreach clock {core_clk axil_clk mask_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} { lappend times [expr {[dict get $corners $corner] * 1e12}] }
        }
        if {![llength $times]} { error "measure: no register arrivals of $clock at $corner" }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        dict set insertion $clock $corner $mean
        puts [format "info  %-22s insertion %.1f ps, skew %.1f ps over %d registers" \
            "${clock}_$corner" $mean $spread [llength $times]]
    }
}

# The chamfer loop, from a lane's loop register back to it, at the slow corner
set loop_registers [get_cells -regexp {u_distance\.lanes\[[0-9]+\]\.u_lane\.loop_.*}]
if {![llength $loop_registers]} { error "measure: no chamfer loop registers found" }
set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -corner slow]
if {![llength $loop_paths]} { error "measure: no chamfer loop path timed" }
set loop_path [lindex $loop_paths 0]
puts [format "info  %-22s slack %.1f ps, %s to %s" chamfer_loop_slow [get_property $loop_path slack] \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]

# The register clock is balanced to the core clock's insertion delay,
# since paths between them are timed as synchronous. The bound is the
# port skew that the block allows its registers around the mean arrival.
foreach corner {slow fast} {
    set gap [expr {[dict get $insertion axil_clk $corner] - [dict get $insertion core_clk $corner]}]
    verdict "axil_balance_$corner" [expr {abs($gap) <= 30.0}] [format "axil_clk %+.1f ps from core_clk (within 30)" $gap]
}

finish
