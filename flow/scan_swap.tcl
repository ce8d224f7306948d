# Scan flop swap

set swap_block [ord::get_db_block]
set swap_db [ord::get_db]
set scan_enable [[$swap_block findBTerm scan_en] getNet]

# Synchronizer flops stay plain: a chain through them would bypass the
# crossing's second stage.
proc is_synchronizer_flop {name} {
    regexp {\.stage[12](\[[0-9]+\])?([^A-Za-z0-9_]|$)} $name
}

# swap each plain flop for its scan twin under the same name
set swapped 0
set left_plain 0
foreach inst [$swap_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} continue
    set name [$inst getName]
    if {[is_synchronizer_flop $name]} {
        incr left_plain
        continue
    }
    set scan_master [$swap_db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $swap_block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $left_plain synchronizer flops left plain"
