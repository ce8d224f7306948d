include = "signoff/stonewall_epe.limits.toml"
design = "design.json"

# Paths between core_clk and axil_clk are timed as synchronous: axil_clk is
# divided from core_clk outside the block with aligned rising edges.
related_clocks = [["core_clk", "axil_clk"]]

# the layout's copy of the synthesized netlist, and the routed design
[files]
synth = "build/flow/results/asap7/stonewall_epe/base/1_2_yosys.v"
def = "build/flow/results/asap7/stonewall_epe/base/6_final.def"
gds = "build/flow/results/asap7/stonewall_epe/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# modes: functional, and scan shift on every clock port
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan pins, in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# functional pins in shift mode keep their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# the specification's drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Static drop in functional mode at the typical corner. Each rail is fed on
# its own M9 straps at the chip's bump array, 50 um apart in both
# directions: each point is the bump site moved onto the nearest strap of
# its rail, and the VSS array sits 25 um off the VDD array.
[power]
mode = "func"
sources.VDD = [
    ["M9", 30.852, 25.0],
    ["M9", 74.052, 25.0],
    ["M9", 117.252, 25.0],
    ["M9", 182.052, 25.0],
    ["M9", 30.852, 75.0],
    ["M9", 74.052, 75.0],
    ["M9", 117.252, 75.0],
    ["M9", 182.052, 75.0],
    ["M9", 30.852, 125.0],
    ["M9", 74.052, 125.0],
    ["M9", 117.252, 125.0],
    ["M9", 182.052, 125.0]
]
sources.VSS = [
    ["M9", 49.252, 50.0],
    ["M9", 92.452, 50.0],
    ["M9", 157.252, 50.0],
    ["M9", 200.452, 50.0],
    ["M9", 49.252, 100.0],
    ["M9", 92.452, 100.0],
    ["M9", 157.252, 100.0],
    ["M9", 200.452, 100.0],
    ["M9", 49.252, 150.0],
    ["M9", 92.452, 150.0],
    ["M9", 157.252, 150.0],
    ["M9", 200.452, 150.0]
]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "mask_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken only by its domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n", "mask_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives the resets directly while the shift clock is held"

[[crossing]]
scheme = "synchroniser"
from = ["u_trap_fifo.write_pointer_gray", "u_trap_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers between mask_clk and core_clk, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_trap_fifo.phase", "u_trap_fifo.echo", "u_trap_fifo.write_need"]
reason = "FIFO flush handshake: levels that are held until the other side acknowledges them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_sync.stage2", "u_reset.u_mask_sync.stage2"]
reason = "reset requests carried into the other domain, levels held for the reset's four cycles"

# Scan chains are stitched after synthesis. Functional mode holds the shift
# enable and the reset bypass at 0.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the sixteen chains stitched in the layout"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register field lies above bit 11, and writes to those bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only the two low byte lanes hold register fields"

[[allow]]
what = "unread_input"
names = ["s_trap_tdata[44]", "s_trap_tdata[45]", "s_trap_tdata[46]", "s_trap_tdata[47]", "s_trap_tdata[48]", "s_trap_tdata[49]", "s_trap_tdata[50]", "s_trap_tdata[51]", "s_trap_tdata[52]", "s_trap_tdata[53]", "s_trap_tdata[54]", "s_trap_tdata[55]", "s_trap_tdata[56]", "s_trap_tdata[57]", "s_trap_tdata[58]", "s_trap_tdata[59]", "s_trap_tdata[60]", "s_trap_tdata[61]", "s_trap_tdata[62]"]
reason = "reserved bits of the trapezoid beat, ignored by the trapezoid input"
