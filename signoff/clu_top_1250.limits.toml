kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 500

[[goal]]
figure = "die_area_um2"
max = 88842
