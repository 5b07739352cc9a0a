include = "signoff/clu_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/clu_top/synth/clu_top.v"
def = "build/clu_top/final.def"
gds = "build/clu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "clu_channel"
lef = "build/clu_channel/views/clu_channel.lef"
gds = "build/clu_channel/final.gds"
lib = { slow = "build/clu_channel/views/clu_channel_ss.lib", typical = "build/clu_channel/views/clu_channel_tt.lib", fast = "build/clu_channel/views/clu_channel_ff.lib" }

# Scan ports are timed in func only for their hold check; shift budgets are a third of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
