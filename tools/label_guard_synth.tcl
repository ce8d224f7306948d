# Label guard patch synthesis

set out_dir $::env(GUARD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# the same slow-corner cells and bars as the design's synthesis
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top label_guard flow/eco/label_guard.sv
read_sdc flow/eco/label_guard.sdc

synthesize
report_results
write_netlist $out_dir/label_guard.v
