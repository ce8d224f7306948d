# Functional clocks

source constraints/periods.sdc

# core clock
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock, divided from core_clk outside the block and aligned with it
create_clock -name axil_clk -period $axil_period -waveform [list 0 $core_period] [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# The two clocks may reach their pins up to 20 ps apart, so paths between
# them carry 20 ps on top of each clock's own uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# trapezoid clock, asynchronous to both
create_clock -name mask_clk -period 1250 -waveform {0 625} [get_ports mask_clk]
set_clock_uncertainty -setup 30 [get_clocks mask_clk]
set_clock_uncertainty -hold 8 [get_clocks mask_clk]
