# Compact derivative: cell area, cell count, SLVT count and worst slacks
# for the down-sizing pass

proc downsize_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    dict create setup [worst_slack -max] hold [worst_slack -min] cells $cells area $area slvt $slvt
}

proc downsize_line {name figures} {
    format "downsize: %-6s setup %.1f ps, hold %.1f ps, %d cells, %.1f um2, %d SLVT" $name \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures cells] \
        [dict get $figures area] [dict get $figures slvt]
}
