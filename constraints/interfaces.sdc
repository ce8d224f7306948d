# Ports and crossings

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only, so their delays carry 10%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# pixel stream
set outside [at_mean_arrival core_clk]
set pixel_in [get_ports {s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast s_pix_tvalid}]
set_input_delay {*}$outside -min 0 $pixel_in
set_input_delay {*}$outside -max 320 $pixel_in
set_output_delay {*}$outside -min 0 [get_ports s_pix_tready]
set_output_delay {*}$outside -max 320 [get_ports s_pix_tready]

# result stream
set result_out [get_ports {m_res_tdata[*] m_res_tlast m_res_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports m_res_tready]
set_input_delay {*}$outside -max 450 [get_ports m_res_tready]
set_output_delay {*}$outside -min 0 $result_out
set_output_delay {*}$outside -max 450 $result_out

# scan chains 0 to 13
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max 300 $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max 300 $core_scan_out

# register port and scan chain 14
set outside [at_mean_arrival axil_clk]
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$outside -min 0 $register_in
set_input_delay {*}$outside -max 1000 $register_in
set_output_delay {*}$outside -min 0 $register_out
set_output_delay {*}$outside -max 1000 $register_out
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14]}]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[14]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[14]}]

# trapezoid stream and scan chain 15
set outside [at_mean_arrival mask_clk]
set trapezoid_in [get_ports {s_trap_tdata[*] s_trap_tlast s_trap_tvalid}]
set_input_delay {*}$outside -min 0 $trapezoid_in
set_input_delay {*}$outside -max 560 $trapezoid_in
set_output_delay {*}$outside -min 0 [get_ports s_trap_tready]
set_output_delay {*}$outside -max 560 [get_ports s_trap_tready]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[15]}]

# Each reset port is asynchronous and is captured only by the first flop of
# its domain's synchronizer: bound the wire to one period of that domain and
# leave out hold, which the second flop makes harmless.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports mask_rst_n]
set_false_path -hold -from [get_ports mask_rst_n]

# First flops of the two-flop synchronizers
set first_stages [get_cells -regexp {.*\.stage1(\[[0-9]+\])?[^A-Za-z0-9_].*}]

# The FIFO's Gray pointers and acknowledges, and the reset requests, cross
# between mask_clk and core_clk only into a synchronizer. Bound each crossing
# to one core period, so that pointer bits arrive within one read cycle of
# each other, and leave out hold, which the second flop makes harmless.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mask_clk] -to $first_stages
set_false_path -hold -from [get_clocks mask_clk] -to $first_stages
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages
