# Stonewall-EPE layout constraints

# The functional clocks and ports, with scan_en and scan_mode left free so
# that the layout also repairs hold on the shift paths.
source constraints/clocks_func.sdc
source constraints/interfaces.sdc

# The layout's timer starts no path at a port without an input delay, so
# the resets get one here. Their bound stays the set_max_delay above.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axil_clk [get_ports axil_rst_n]
set_input_delay 0 -clock mask_clk [get_ports mask_rst_n]

# The test controls settle before any shift or capture clock runs. Bound
# them to one core period into every domain, and leave out their hold.
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay 0 -clock core_clk $test_controls
set_max_delay $core_period -from $test_controls
set_false_path -hold -from $test_controls

# Keep the interpolator's first stage well inside the period, so that a
# label guard can later be placed between the window register and the
# products without moving the pipeline. The bound is 60.5% of the period
# (550 ps at 1.1 GHz, 504 ps at 1.2 GHz) and is for the layout only.
set window_register [get_cells -regexp {u_epe\.window_.*}]
set first_products [get_cells -regexp {u_epe\.u_interpolator\.product_(sum|carry)_q.*}]
set_max_delay [expr {round(0.605 * $core_period)}] -from $window_register -to $first_products
