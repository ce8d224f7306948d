# Label guard patch timing

# Revision A held the window register's paths to the first products to
# 550 ps. Of the rest of the period, uncertainty and setup at the product
# registers leave about 290 ps. The inputs wait for the register's
# clock-to-output time and the outputs keep 500 ps for the interpolator.
create_clock -name core_clk -period 909
set_input_delay 110 -clock core_clk [all_inputs]
set_output_delay 500 -clock core_clk [all_outputs]

# Each input comes from a window register's QN, which already has loads,
# and each output feeds about ten gates of the first stage.
set_driving_cell -lib_cell SDFHx1_ASAP7_75t_R -pin QN [all_inputs]
set_load 5 [all_outputs]
