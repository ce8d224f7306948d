# Placed netlist for the equivalence check

# The check compares functional mode, so the stitched scan outputs come off
# this copy as they come off the reference. Taps carry no logic.
read_db $::env(PLACED_DB)
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
