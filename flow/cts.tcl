# Clock tree preparation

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

# Take the macros' clock pins off the clock nets, so that the tree builder
# gives them no branch of their own. The post-tree step hangs each one on
# the leaf net of its request register.
set ::macro_clock_hangers {}
foreach inst [$tree_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict for {clock_pin request_pin} $request_of_clock {
        set clock_iterm [$inst findITerm $clock_pin]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set register [driving_register [[$inst findITerm $request_pin] getNet]]
        if {$register eq ""} {
            puts "cts: [$inst getName]/$request_pin has no request register, $clock_pin stays on its net"
            continue
        }
        lappend ::macro_clock_hangers [list [$inst getName] $clock_pin [$register getName] [[$clock_iterm getNet] getName]]
        $clock_iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_hangers] macro clock pins taken off the clock nets"
