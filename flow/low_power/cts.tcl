# Clock tree preparation of the low-power variant

set tree_block [ord::get_db_block]

# price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Each macro clock pin and the request pin whose register shares its leaf.
set request_of_clock {clk ce_in rclk ren_in wclk wen_in}

# Follow a net back through buffers and inverters to the register that
# drives it.
proc driving_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Each macro clock pin is driven by its own macro clock gate. Take the
# gate's clock input off the clock net, so that the tree builder gives the
# gate no branch of its own; the post-tree step hangs the gate where the
# leaf buffer of its request register stands. A macro clock pin without
# its gate stops the flow, because the macro would then be clocked in
# every cycle.
set ::macro_clock_hangers {}
set ::macro_gate_hangers {}
foreach inst [$tree_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {clock_pin request_pin} $request_of_clock {
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set gate ""
        foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            error "cts: [$inst getName]/$clock_pin is not driven by a macro clock gate"
        }
        set register [driving_register [[$inst findITerm $request_pin] getNet]]
        if {$register eq ""} {
            error "cts: [$inst getName]/$request_pin has no request register"
        }
        set gate_clock [$gate findITerm CLK]
        lappend ::macro_gate_hangers [list [$gate getName] [$register getName] [[$gate_clock getNet] getName]]
        $gate_clock disconnect
    }
}
puts "cts: [llength $::macro_gate_hangers] macro clock gates taken off the clock nets"
