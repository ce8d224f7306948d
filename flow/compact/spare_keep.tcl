# Compact derivative: keep the spare cells

# Spares drive nothing, so the floorplan's dead-logic sweep would remove
# them. Hold every spare, flops included, until the placement hook places
# them and frees the flops for the scan stitch and the tree builder.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept
}
if {!$kept} {
    error "spares: no spare cells in the netlist"
}
puts "spares: $kept spare cells held through the floorplan"
