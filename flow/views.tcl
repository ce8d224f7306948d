# Hand-off views of the routed block

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set design stonewall_epe
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Each session loads one corner alone: with several loaded, a model can
# take another corner's clock-to-output.
set corner_tag [dict get {slow SS typical TT fast FF abstract SS} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(FINAL_DB)

# The hand-off constraints are the functional mode's, with the clocks
# propagated through the built tree.
set ::clock_tree_built 1
if {$corner eq "abstract"} {
    source constraints/func.sdc
    write_sdc $view_dir/$design.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
    # Leave out the input drivers: the timing model would count the clock
    # port's driving cell into every arc, and the top adds its own drivers.
    rename set_driving_cell set_driving_cell_of_sdc
    proc set_driving_cell {args} {}
    source constraints/func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell
    set_propagated_clock [all_clocks]

    # The kit has one set of extraction rules, so each corner's SPEF holds
    # the same wires, written in the session that times with it.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/${design}_$corner.spef
    read_spef $view_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
