# Scan chain stitching

set stitch_block [ord::get_db_block]
set stitch_db [ord::get_db]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { error "scan: no driver on clock net [$net getName]" }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by $master"
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# group the scan flops by clock domain
set domains {core_clk {} axil_clk {} mask_clk {}}
foreach inst [$stitch_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} { error "scan: [$inst getName] is clocked by $clock" }
    dict lappend domains $clock [list $inst {*}[location $inst]]
}

# Order a small domain by nearest neighbour from its scan input pin.
proc nearest_order {flops start} {
    set order {}
    lassign $start x y
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order [lindex $flop 0]
        lassign [lrange $flop 1 2] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Split the core domain into 14 stripes of equal count from west to east.
# Each chain climbs the west half of its stripe and returns down the east
# half, so both of its pins can sit on the south edge.
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains core_clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < 14} {incr chain} {
    set first [expr {$chain * $total / 14}]
    set last [expr {($chain + 1) * $total / 14 - 1}]
    set stripe [lrange $core_flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]
    dict set chains $chain [lmap flop [concat $up $down] { lindex $flop 0 }]
}
dict set chains 14 [nearest_order [dict get $domains axil_clk] [port_location {scan_in[14]}]]
dict set chains 15 [nearest_order [dict get $domains mask_clk] [port_location {scan_in[15]}]]

# Remove what drove a scan output before stitching: the buffer and the tie
# behind it, where they drive nothing else. The constant net can also feed
# logic, and then stays, under a name of its own. Returns 1 if the first
# net went.
proc drop_unloaded {net} {
    set first 1
    while {$net ne "NULL"} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0} { return [expr {!$first}] }
        set first 0
        set next "NULL"
        if {$driver ne ""} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
    return 1
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# connect each chain from scan_in[i] to scan_out[i]
set inverter_master [$stitch_db findMaster INVx1_ASAP7_75t_R]
set buffer_master [$stitch_db findMaster BUFx2_ASAP7_75t_R]
dict for {chain flops} $chains {
    if {![llength $flops]} { error "scan: chain $chain has no flops" }
    set in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $stitch_block "scan_in_$chain"]
        $in_port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN] "scan_chain_${chain}_[$flop getId]"]
    }

    # Each SDFH stage inverts, so an odd chain ends in an inverter and an even
    # one in a buffer: scan_out then follows scan_in, and the port never
    # loads a functional net.
    set end_master [expr {[llength $flops] % 2 ? $inverter_master : $buffer_master}]
    set end_cell [odb::dbInst_create $stitch_block $end_master "scan_out_driver_$chain"]
    [$end_cell findITerm A] connect $net
    set net [odb::dbNet_create $stitch_block "scan_out_$chain"]
    [$end_cell findITerm Y] connect $net
    $end_cell setLocation {*}[location [lindex $flops end]]
    $end_cell setPlacementStatus PLACED
    set out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old_net ne "NULL" && ![drop_unloaded $old_net]} {
        $old_net rename "constant_for_scan_out_$chain"
    }
    puts "scan: chain $chain on [clock_port [[lindex $flops 0] findITerm CLK]], [llength $flops] flops"
}

# Buffer the scan enable where a net still drives many enables: one buffer
# for each 25 um tile, placed at the middle of the enables that it drives.
set enable_master [$stitch_db findMaster BUFx4_ASAP7_75t_R]
set tile [expr {round(25.0 * $stitch_dbu)}]
set enable_nets {}
foreach flops [dict values $chains] {
    foreach flop $flops {
        dict lappend enable_nets [[$flop findITerm SE] getNet] [$flop findITerm SE]
    }
}
set count 0
dict for {enable_net sinks} $enable_nets {
    if {[llength $sinks] <= 32} continue
    set tiles {}
    foreach iterm $sinks {
        lassign [location [$iterm getInst]] x y
        dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
    }
    dict for {key tile_sinks} $tiles {
        set buffer [odb::dbInst_create $stitch_block $enable_master "scan_enable_buffer_$count"]
        set net [odb::dbNet_create $stitch_block "scan_enable_$count"]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $tile_sinks {
            lassign $sink iterm x y
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $tile_sinks]}] [expr {$sum_y / [llength $tile_sinks]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
}
set widest [tcl::mathfunc::max {*}[lmap sinks [dict values $enable_nets] { llength $sinks }]]
puts "scan: $count scan enable buffers added, widest enable net before them $widest"
global_connect
