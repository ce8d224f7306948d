# After the clock tree of the low-power variant

set tree_block [ord::get_db_block]

# Hang each macro clock gate where its request register's leaf buffer
# stands: on the leaf buffer's parent net, at the leaf buffer's place, so
# that the macro clock arrives with its request register's. Where the
# register sits on a net without a leaf buffer, the gate joins that net.
set hung 0
foreach hanger $::macro_gate_hangers {
    lassign $hanger gate_name register_name old_net
    set gate [$tree_block findInst $gate_name]
    set leaf [[[$tree_block findInst $register_name] findITerm CLK] getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
        [$gate findITerm CLK] connect $leaf
        puts "cts: $gate_name on [$leaf getName] with $register_name"
        continue
    }
    [$gate findITerm CLK] connect [[$leaf_driver findITerm A] getNet]
    $gate setLocation {*}[$leaf_driver getLocation]
    $gate setPlacementStatus PLACED
    incr hung
    puts "cts: $gate_name beside [$leaf getName] of $register_name, on [[[$leaf_driver findITerm A] getNet] getName]"
}
puts "cts: $hung macro clock gates hung beside their request registers' leaf buffers"

# the rest of the post-tree step is revision A's
source $::env(PROJECT)/flow/post_cts.tcl
