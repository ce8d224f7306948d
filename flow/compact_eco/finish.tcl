# Spliced layout back into a database

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ROUTED_DEF)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
