# Scan chains in clock leaf order

# The chains were stitched by place before the tree existed, so that
# neighbours in a chain often hang on different leaves, one behind a clock
# gate and one not. A shift path from one flop's output to the next one's
# scan input has no logic, so the arrival gap between their leaves decides
# whether hold repair pads it. Each chain keeps its flops and its ends, and
# takes its flops leaf by leaf: the leaves in the order of their flops'
# mean place in the old chain, and the flops of a leaf in their old order.

set restitch_block [ord::get_db_block]

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Follow a scan input back through buffers to the flop that feeds it.
proc restitch_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [restitch_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Every flop fed by each flop through its scan input.
set successor [dict create]
foreach inst [$restitch_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [restitch_source [$inst findITerm SI]]
    if {$source ne ""} { dict set successor [$source getName] $inst }
}

set moved_total 0
for {set chain 0} {$chain < 16} {incr chain} {
    # walk the chain from its scan input
    set in_net [[$restitch_block findBTerm "scan_in\[$chain\]"] getNet]
    set first ""
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set first [$iterm getInst] }
    }
    if {$first eq ""} { error "scan restitch: chain $chain has no first flop on [$in_net getName]" }
    set flops [list $first]
    while {[dict exists $successor [[lindex $flops end] getName]]} {
        lappend flops [dict get $successor [[lindex $flops end] getName]]
        if {[llength $flops] > 20000} { error "scan restitch: chain $chain does not end" }
    }
    set last [lindex $flops end]
    set end_driver [$restitch_block findInst "scan_out_driver_$chain"]
    if {$end_driver eq "NULL" || [[$end_driver findITerm A] getNet] ne [[$last findITerm QN] getNet]} {
        error "scan restitch: chain $chain does not end on scan_out_driver_$chain"
    }

    # group by leaf, leaves by their flops' mean place in the old order
    set leaves [dict create]
    set index 0
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
    }
    set groups {}
    dict for {leaf members} $leaves {
        set mean [expr {double([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]]) / [llength $members]}]
        lappend groups [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] { lappend order {*}[lindex $group 1] }

    # reconnect each scan input to its new predecessor's output
    set net $in_net
    set moved 0
    foreach flop $order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
            incr moved
        }
        set net [[$flop findITerm QN] getNet]
    }
    set end_input [$end_driver findITerm A]
    if {[$end_input getNet] ne $net} {
        $end_input disconnect
        $end_input connect $net
        set box [[lindex $order end] getBBox]
        $end_driver setLocation [$box xMin] [$box yMin]
    }
    incr moved_total $moved
    puts "scan restitch: chain $chain, [llength $order] flops on [dict size $leaves] leaves, $moved scan inputs moved"
}
puts "scan restitch: $moved_total scan inputs moved in 16 chains"
