# Stonewall-EPE scan shift mode

source constraints/periods.sdc

# shift clock on every clock port
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]
create_clock -name mask_clk -period 10000 -waveform {0 5000} [get_ports mask_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axil_clk mask_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axil_clk mask_clk}]

# Shift holds the scan enable at 1, which opens every clock gate and selects
# the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Scan mode replaces each reset synchronizer's output by its raw port, so the
# tester controls the resets directly.
set_case_analysis 1 [get_ports scan_mode]

source constraints/interfaces.sdc
