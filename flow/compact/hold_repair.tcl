# Compact derivative: hold repair after the clock balance

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

# both corners, as the flow's repair reads them
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $macros { read_liberty -corner $corner $lib_dir/$macro.lib }
}
read_db $::env(BALANCE_IN)
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min

# Extracted wires leave less to foresee than the tree step's estimates, so
# the margin is smaller than the flow's 20 ps: sign-off read the routed
# design within a few ps of this extraction.
global_route -start_incremental
repair_timing -hold -hold_margin 4 -setup_margin 0
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min

# the rows' gaps take the flow's fillers again
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
write_db $::env(BALANCE_OUT)
