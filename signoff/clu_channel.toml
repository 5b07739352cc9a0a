include = "signoff/clu_channel.limits.toml"
design = "designs/clu_channel.json"

[files]
synth = "build/clu_channel/synth/clu_channel.v"
def = "build/clu_channel/final.def"
gds = "build/clu_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/clu_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Partition port budgets, derived in the plan from the top's register-to-register stages.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "bkq_grant"
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = "bkq_*"
modes = ["func"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
