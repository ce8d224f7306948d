include = "signoff/stonewall_epe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/stonewall_epe.v"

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
