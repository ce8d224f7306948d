# Stonewall-EPE compact derivative, revision B (label guard in the metal and via
# layers alone) sign-off limits, the same as the compact derivative's
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power assumed for the IR-drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 1.0 }

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mask_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# every clock port carries the shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets: delay outside the block
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "s_trap_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# throughput: at most 2,200 core cycles a tile in the sustained workload
[[goal]]
figure = "bench_tile_cycles"
max = 2200

# outline: the compact derivative's die, frozen with its base layers; the
# same goal as the derivative's
[[goal]]
figure = "die_area_um2"
max = 34300

# power: at most 70 mW on the sign-off workload at 0.909 ns, macro
# allowances included (low-power variant, run lp_record: 66.2 mW)
[[goal]]
figure = "power_mw"
max = 70
