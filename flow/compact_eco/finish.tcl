# Spliced layout back into a database

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ROUTED_DEF)

# A DEF carries no dont_touch: hold the spare gates and their ties again,
# as the derivative holds them, and leave the spare flops free.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
}
puts "finish: $held spare gates and ties held"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
