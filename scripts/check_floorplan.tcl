# Floorplan and scan check

set def_file $::env(PLACED_DEF)
set netlist_file $::env(SYNTH_NETLIST)
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# read the kit and the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline_ratio [expr {abs($ratio - 1.3) <= 0.013}] \
    [format "core %.2f x %.2f um, ratio %.4f (1.3 within 1%%)" [um [$core dx]] [um [$core dy]] $ratio]

# Utilization at the start of placement: the synthesized cells and the
# macros over the core, as the floorplan sized it.
set channel [open $netlist_file]
set synth_area 0.0
set synth_cells 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} continue
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
    }
}
close $channel
if {$synth_cells == 0} { error "check: no cells read from $netlist_file" }
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $synth_area / $core_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.2f%% (%d synthesized cells and macros, %.0f of %.0f um2; 52 within a point)" \
         $utilization $synth_cells $synth_area $core_area]

# macros: all 16, on allowed orientations
set macros 0
set bad_orientation {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad_orientation "[$inst getName] [$inst getOrient]" }
}
verdict macro_count [expr {$macros == 16}] "$macros macros"
verdict macro_orientation [expr {![llength $bad_orientation]}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "all R0, MX, MY or R180"}]

# Monitor keep-out: the core's south-west 15 um square, with a hard
# placement blockage and routing obstructions on M1 to M4.
set keep_x [expr {[$core xMin] + round(15.0 * $dbu)}]
set keep_y [expr {[$core yMin] + round(15.0 * $dbu)}]
proc inside_keepout {box} {
    global keep_x keep_y die
    expr {[$box xMin] < $keep_x && [$box yMin] < $keep_y && [$box xMax] > [$die xMin] && [$box yMax] > [$die yMin]}
}
set intruders {}
foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells inside [lrange $intruders 0 2]"

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] &&
        [$box xMax] >= $keep_x && [$box yMax] >= $keep_y} { set covered 1 }
}
verdict keepout_placement $covered "hard placement blockage over the square"

set missing {}
foreach layer_name {M1 M2 M3 M4} {
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] <= [$core xMin] &&
            [$box yMin] <= [$core yMin] && [$box xMax] >= $keep_x && [$box yMax] >= $keep_y} { set found 1 }
    }
    if {!$found} { lappend missing $layer_name }
}
verdict keepout_obstructions [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "none on $missing" : "routing obstructions on M1 to M4"}]

set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [inside_keepout $wire]} { incr wires }
        }
    }
}
verdict keepout_wires [expr {$wires == 0}] "$wires supply shapes on M1 to M4 inside (signal wires come with routing)"

# pins by edge
proc expected_edge {name} {
    switch -regexp -- $name {
        {^s_pix_}                      { return west }
        {^m_res_}                      { return east }
        {^(s_trap_|s_axil_)}           { return north }
        {^(axil|mask)_(clk|rst_n)$}    { return north }
        {^scan_(in|out)\[1[45]\]$}     { return north }
        {^(core_clk|core_rst_n)$}      { return south }
        {^scan_}                       { return south }
    }
    return unknown
}
set wrong {}
set near_corner {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
    if {$edge ne [expected_edge $name]} { lappend wrong "$name on $edge" }
    if {($edge eq "west" && $y - [$die yMin] < 15 * $dbu) || ($edge eq "south" && $x - [$die xMin] < 15 * $dbu)} {
        lappend near_corner $name
    }
    foreach bpin $pins {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getRoutingLevel]
            if {$layer > 7} { lappend wrong "$name on layer $layer" }
        }
    }
}
verdict pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "[llength [$block getBTerms]] pins on their edges"}]
verdict pin_keepout [expr {![llength $near_corner]}] "[llength $near_corner] pins within 15 um of the south-west corner"

# routing layers of the flow
set text [read [set channel [open $config_file]]][close $channel]
set low [expr {[regexp {MIN_ROUTING_LAYER\s*=\s*M(\d)} $text -> level] ? $level : 0}]
set high [expr {[regexp {MAX_ROUTING_LAYER\s*=\s*M(\d)} $text -> level] ? $level : 0}]
verdict routing_layers [expr {$low >= 1 && $high >= $low && $high <= 7}] "signals on M$low to M$high (M1 to M7 allowed)"
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} { incr high_signal }
}
verdict supply_only_special [expr {$high_signal == 0}] "$high_signal signal nets with special wires"

# Scan chains: follow each from scan_in[i] through SI and QN, across the
# last inverter or buffer, to scan_out[i], and check every flop's clock.
proc driver_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} { set next [[$inst findITerm CLK] getNet] }
                if {[regexp {^(BUF|INV|HB)} $master]} { set next [[$inst findITerm A] getNet] }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return none }
        set net $next
    }
}
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 14 ? "core_clk" : ($chain == 14 ? "axil_clk" : "mask_clk")}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set problem ""
    set visited {}
    while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "open"; break }
        if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_out\[$chain\]"] >= 0} break
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set flop [$iterm getInst]
                set next [[$flop findITerm QN] getNet]
            }
        }
        # the chain ends in an inverter or buffer that drives its scan output
        if {$next eq ""} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && "scan_out\[$chain\]" in [lmap b [$out getBTerms] {$b getName}]} {
                    set next $out
                    set flop ""
                }
            }
        }
        if {$next eq ""} { set problem "ends at net [$net getName]"; break }
        if {$flop ne ""} {
            if {[dict exists $visited [$flop getName]]} { set problem "loops"; break }
            dict set visited [$flop getName] 1
            set clock [driver_port [[$flop findITerm CLK] getNet]]
            if {$clock ne $expected} { set problem "[$flop getName] on $clock"; break }
            if {[regexp {\.stage[12](\[[0-9]+\])?([^A-Za-z0-9_]|$)} [$flop getName]]} {
                set problem "synchronizer flop [$flop getName]"
                break
            }
            incr length
        }
        set net $next
    }
    # the scan output's net carries the chain alone
    if {$problem eq ""} {
        set extra [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
        if {$extra} { set problem "scan_out\[$chain\] net also drives $extra pins" }
    }
    lappend chain_lengths $length
    verdict "scan_chain_$chain" [expr {$problem eq "" && $length > 0}] \
        [expr {$problem eq "" ? "$length flops on $expected" : $problem}]
}
set core_lengths [lrange $chain_lengths 0 13]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_balance [expr {$spread <= 1}] "core chains $spread flops apart"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
