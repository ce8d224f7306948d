# Layout targets that sign-off does not measure

set def_file $::env(FINAL_DEF)
set netlist_file $::env(SYNTH_NETLIST)
set spef_dir $::env(SPEF_DIR)
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

foreach file [list $def_file $netlist_file $sdc_file $spef_dir/stonewall_epe_slow.spef $spef_dir/stonewall_epe_fast.spef] {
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
verdict start_utilization [expr {abs($start_utilization - 52.0) <= 1.0}] \
    [format "%.2f%% (52 within a point)" $start_utilization]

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

if {$failures} {
    puts "measure: $failures targets missed"
    exit 1
}
puts "measure: all targets met"
