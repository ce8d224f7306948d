# Compact derivative: clock balance on the routed design

# The tree builder balances the core clock's leaves on estimated wires to
# about 20 ps, and routing spread them to 34 to 60 ps at SS (runs
# compact_cts_2 and compact_full_1). This stage works on the routed and
# extracted design. A leaf that arrives late gets a stronger driver (or,
# at the largest size, a stronger buffer above it), and a lone buffer
# between a clock gate and its registers goes; a leaf that arrives early
# gets a delay buffer before its driver. Touched nets are routed again, the
# arrivals read again, and the rounds end when no leaf outside the window
# can be changed. Moving late leaves to earlier nets was tried and spread
# the tree further, since each move slows the leaves already on the net.
# flow/compact/hold_repair.tcl then
# repairs hold at both corners and fills the rows again.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set window [expr {[info exists ::env(BALANCE_WINDOW)] ? $::env(BALANCE_WINDOW) : 9.0}]
set rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 8}]

# The slow corner alone, as the project's skew measure reads it: with both
# corners loaded the arrivals mix them.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_db $::env(BALANCE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e20} { return "" }
    return $value
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_pin {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Each leaf: the net at the registers' clock pins, its driver and the mean
# arrival of its registers at SS. Only core_clk leaves are judged.
proc leaves {} {
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set pin "[$inst getName]/CLK"
        if {[lsearch -exact [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }] core_clk] < 0} continue
        set time [arrival $pin]
        if {$time eq ""} continue
        dict lappend sinks [[[$inst findITerm CLK] getNet] getName] $time
    }
    set result {}
    dict for {net times} $sinks {
        set driver [driver_of [[ord::get_db_block] findNet $net]]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        lappend result [list $net $inst [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $result
}

# whether a clock gate lies between a net and the port
proc gated {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [driver_of $net]
        if {$driver eq ""} { return 1 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm A] getNet]
    }
    return 1
}




proc report_leaves {label leaf_list} {
    set means [lmap leaf $leaf_list { lindex $leaf 2 }]
    set lows [lmap leaf $leaf_list { lindex $leaf 4 }]
    set highs [lmap leaf $leaf_list { lindex $leaf 5 }]
    set sinks [tcl::mathop::+ {*}[lmap leaf $leaf_list { lindex $leaf 3 }]]
    set total 0.0
    foreach leaf $leaf_list { set total [expr {$total + [lindex $leaf 2] * [lindex $leaf 3]}] }
    set mean [expr {$total / $sinks}]
    puts [format "clock balance: %s, %d leaves, %d registers, mean %.1f ps, registers from %.1f to %.1f ps (%.1f), leaf means %.1f to %.1f" \
        $label [llength $leaf_list] $sinks $mean [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
        [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    return $mean
}

set filler_masters [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name]} continue
    set name
}]]
remove_fillers
extract

# The aim is the median of the leaves' means before any change, so that
# buffers added to early leaves do not move it.
set added 0
set removed 0
set sized 0
set leaf_list [leaves]
set means [lsort -real [lmap leaf $leaf_list { lindex $leaf 2 }]]
set target [lindex $means [expr {[llength $means] / 2}]]
set buffered [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} { set leaf_list [leaves] }
    report_leaves "round $round" $leaf_list
    puts [format "clock balance: aim %.1f ps, window %.1f ps" $target $window]
    global_route -start_incremental
    set changes 0
    set parents_sized [dict create]
    foreach leaf $leaf_list {
        lassign $leaf net inst mean count low high
        set pin_name [input_pin $inst]
        set iterm [$inst findITerm $pin_name]
        set in_time [arrival "[$inst getName]/$pin_name"]
        if {$in_time eq ""} continue
        lassign [$inst getLocation] x y
        if {$mean > $target + $window} {
            if {[gated [$iterm getNet]]} {
                # A lone buffer between a clock gate and its registers goes:
                # the gate drives them itself.
                set parent [$iterm getNet]
                set parent_driver [driver_of $parent]
                set out_loads [expr {[string match BUF* [[$inst getMaster] getName]] ? [llength [[[$inst findITerm Y] getNet] getITerms]] : 0}]
                if {[string match BUF* [[$inst getMaster] getName]] && $parent_driver ne ""
                        && [string match ICGx4* [[[$parent_driver getInst] getMaster] getName]]
                        && [llength [$parent getITerms]] == 2 && $out_loads <= 17} {
                    set out_net [[$inst findITerm Y] getNet]
                    foreach load [$out_net getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $parent
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $out_net
                    incr removed
                    incr changes
                    continue
                }
            }
            # a stronger driver for the leaf, one size up
            set sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
                BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
                ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
            set master [[$inst getMaster] getName]
            if {![dict exists $sizes $master]} {
                # at the largest size: the buffer above it, once a round
                set parent_driver [driver_of [$iterm getNet]]
                if {$parent_driver eq ""} continue
                set inst [$parent_driver getInst]
                set master [[$inst getMaster] getName]
                if {![dict exists $sizes $master] || [dict exists $parents_sized [$inst getName]]} continue
                dict set parents_sized [$inst getName] 1
            }
            set stronger [dict get $sizes $master]
            $inst swapMaster [[ord::get_db] findMaster $stronger]
            incr sized
            incr changes
        } elseif {$mean < $target - $window && ![dict exists $buffered [$inst getName]]} {
            # one buffer before the leaf's driver
            set cell [expr {$target - $mean > 2.5 * $window ? "BUFx2_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
            insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins [list "[$inst getName]/$pin_name"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_balance -net_name clock_balance
            dict set buffered [$inst getName] 1
            incr added
            incr changes
        }
    }
    puts "clock balance: round $round, $sized drivers sized up, $added buffers and $removed removed so far, $changes changes"
    if {$changes == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
    extract
}
set leaf_list [leaves]
report_leaves "after balance" $leaf_list
foreach leaf [lrange [lsort -real -index 2 $leaf_list] end-5 end] {
    lassign $leaf net inst mean count
    puts [format "clock balance: late leaf %s, %d registers at %.1f ps, driver %s, gated %d" $net $count $mean \
        [[$inst getMaster] getName] [gated [[$inst findITerm [input_pin $inst]] getNet]]]
}

write_db $::env(BALANCE_OUT)
puts "clock balance: $sized leaf drivers sized up, $added buffers added, $removed lone buffers behind gates removed"
