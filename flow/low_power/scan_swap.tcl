# Scan flop swap of the low-power variant

source $::env(PROJECT)/flow/scan_swap.tcl

# Synthesis ties the test enable of the clock gates that it adds low. Join
# each to scan_en, so that every gate is open in shift.
set joined 0
foreach inst [$swap_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq $scan_enable} continue
    set tie ""
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan: [$inst getName]/SE is on [$tie_net getName], neither scan_en nor a low tie"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr joined
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}
puts "scan: test enables of $joined clock gates joined to scan_en"
