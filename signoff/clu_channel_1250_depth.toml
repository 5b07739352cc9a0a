include = "signoff/clu_channel_1250.limits.toml"
name = "clu_channel_1250_depth"
design = "build/depth/src/designs/clu_channel.json"

[files]
synth = "build/depth/clu_channel/synth/clu_channel.v"
def = "build/respin_ar/clu_channel/final.def"
gds = "build/respin_ar/clu_channel/final.gds"


# RELEASE 1.6
# Release 1.6 takes the miss-table depth from one package of the RTL. At the built depth of 37 synthesis gives
# release 1.5's netlist byte for byte (make depth-same-netlist), so the partition is release 1.5's, which is
# release 1.4's. It is judged as release 1.4's was: against the grade run's partition, with the recovery's own
# counts as goals.
[frozen]
start = "build/respin/clu_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the recovery stage removes hold buffers and downsizes cells in place and reroutes only the nets it changes; the boundary, the clock tree and the logic stay those of the grade's run"

# RECOVERY TARGETS
# From the stage's own report (make respin, reports/recover.txt): 211 hold buffers removed, 328 cells one drive
# smaller and none raised or lowered by the ECO after routing, and 1,473 nets rerouted, the 1,262 whose wiring
# changed (seven clock nets that the router moved among them) and the 211 deleted with their buffers. No cell
# may move. Sign-off does not count the 1,122 fill cells put back into the freed sites, so none may be added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 211

[[goal]]
figure = "cells_resized"
max = 328

[[goal]]
figure = "nets_rerouted"
max = 1473

# Release 1.3's sign-off figure, 0.0132236 mW, rounded up, as for release 1.4.
[[goal]]
figure = "leakage_power_mw"
max = 0.013224

[[mode]]
name = "func"
sdc = ["build/depth/src/constraints/clu_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/depth/src/constraints/clu_channel.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Partition port budgets at 0.8 ns, derived in the plan (1.25 GHz grade) from the top's register-to-register stages.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The minimum input delays follow the earliest arrivals that the routed top delivers (the constraints give
# each figure); the loosest is the default below and each group tightens it.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.040, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "bkq_grant"
modes = ["func"]
input_ns = [0.055, 0.605]

[[timing.port]]
name = "bkq_*"
modes = ["func"]
output_ns = [0.0, 0.655]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "bkr_*"
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.010, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "gate_force"
modes = ["func"]
input_ns = [0.025, 0.485]

[[timing.port]]
name = "idle_limit*"
modes = ["func"]
input_ns = [0.025, 0.485]

[[timing.port]]
name = "fch_ready"
modes = ["func"]
input_ns = [0.035, 0.485]

[[timing.port]]
name = "run_enable"
modes = ["func"]
input_ns = [0.045, 0.485]

[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.070, 0.485]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.085, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.040, 3.0]

[[timing.port]]
name = "bkq_grant"
modes = ["shift"]
input_ns = [0.055, 3.0]

[[timing.port]]
name = "mv_*"
modes = ["shift"]
input_ns = [0.070, 3.0]

[[timing.port]]
name = "bkr_*"
modes = ["shift"]
input_ns = [0.000, 3.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.010, 3.0]

[[timing.port]]
name = "gate_force"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "idle_limit*"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "fch_ready"
modes = ["shift"]
input_ns = [0.035, 3.0]

[[timing.port]]
name = "run_enable"
modes = ["shift"]
input_ns = [0.045, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.000, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.085, 3.0]
output_ns = [0.0, 3.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; in function mode scan_en and test_mode are 0, so a change seen only with a clock gate's test pin raised is left to the scan shift simulation of the final netlists"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bkr_data[24]", "bkr_data[25]", "bkr_data[26]", "bkr_data[27]", "bkr_data[28]", "bkr_data[29]", "bkr_data[30]", "bkr_data[56]", "bkr_data[57]", "bkr_data[58]", "bkr_data[59]", "bkr_data[60]", "bkr_data[61]", "bkr_data[62]", "bkr_data[88]", "bkr_data[89]", "bkr_data[90]", "bkr_data[91]", "bkr_data[92]", "bkr_data[93]", "bkr_data[94]", "bkr_data[120]", "bkr_data[121]", "bkr_data[122]", "bkr_data[123]", "bkr_data[124]", "bkr_data[125]", "bkr_data[126]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "slot bits 30:24 are written as zero and ignored on compare, and seed rows are 22 bits of a 32-bit word"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["run_q", "u_fifo.rd_done_q", "u_fifo.rd_gray_q", "u_fifo.rd_stop_q", "u_fifo.wr_done_q", "u_fifo.wr_gray_q", "u_fifo.wr_stop_q"]
reason = "the request FIFO's Gray pointers and clear-handshake flags, and the run enable, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage_entry[*].data_q"]
reason = "request FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_q"]
modes = ["func"]
reason = "the synchronized core reset, seen in port_clk through a two-flop synchronizer to clear the port side"

# POWER
# The partition is fed where the top joins it: the top's M5-to-M6 vias on the partition's M5 straps. The lists
# are generated from the routed top by scripts/power_sources.tcl (make ir-estimate POWER_STAGE=final).
[power]
sources.VDD = [["M5", 1.572, 1.473], ["M5", 1.572, 6.873], ["M5", 1.572, 12.273], ["M5", 1.572, 17.673], ["M5", 1.572, 23.073], ["M5", 1.572, 28.473], ["M5", 1.572, 33.873], ["M5", 1.572, 39.273], ["M5", 1.572, 44.673], ["M5", 1.572, 50.073], ["M5", 1.572, 55.473], ["M5", 1.572, 60.873], ["M5", 1.572, 66.273], ["M5", 6.972, 1.473], ["M5", 6.972, 6.873], ["M5", 6.972, 12.273], ["M5", 6.972, 17.673], ["M5", 6.972, 23.073], ["M5", 6.972, 28.473], ["M5", 6.972, 33.873], ["M5", 6.972, 39.273], ["M5", 6.972, 44.673], ["M5", 6.972, 50.073], ["M5", 6.972, 55.473], ["M5", 6.972, 60.873], ["M5", 6.972, 66.273], ["M5", 12.372, 1.473], ["M5", 12.372, 6.873], ["M5", 12.372, 12.273], ["M5", 12.372, 17.673], ["M5", 12.372, 23.073], ["M5", 12.372, 28.473], ["M5", 12.372, 33.873], ["M5", 12.372, 39.273], ["M5", 12.372, 44.673], ["M5", 12.372, 50.073], ["M5", 12.372, 55.473], ["M5", 12.372, 60.873], ["M5", 12.372, 66.273], ["M5", 17.772, 1.473], ["M5", 17.772, 6.873], ["M5", 17.772, 12.273], ["M5", 17.772, 17.673], ["M5", 17.772, 23.073], ["M5", 17.772, 28.473], ["M5", 17.772, 33.873], ["M5", 17.772, 39.273], ["M5", 17.772, 44.673], ["M5", 17.772, 50.073], ["M5", 17.772, 55.473], ["M5", 17.772, 60.873], ["M5", 17.772, 66.273], ["M5", 23.172, 1.473], ["M5", 23.172, 6.873], ["M5", 23.172, 12.273], ["M5", 23.172, 17.673], ["M5", 23.172, 23.073], ["M5", 23.172, 28.473], ["M5", 23.172, 33.873], ["M5", 23.172, 39.273], ["M5", 23.172, 44.673], ["M5", 23.172, 50.073], ["M5", 23.172, 55.473], ["M5", 23.172, 60.873], ["M5", 23.172, 66.273], ["M5", 28.572, 1.473], ["M5", 28.572, 6.873], ["M5", 28.572, 12.273], ["M5", 28.572, 17.673], ["M5", 28.572, 23.073], ["M5", 28.572, 28.473], ["M5", 28.572, 33.873], ["M5", 28.572, 39.273], ["M5", 28.572, 44.673], ["M5", 28.572, 50.073], ["M5", 28.572, 55.473], ["M5", 28.572, 60.873], ["M5", 28.572, 66.273], ["M5", 33.972, 1.473], ["M5", 33.972, 6.873], ["M5", 33.972, 12.273], ["M5", 33.972, 17.673], ["M5", 33.972, 23.073], ["M5", 33.972, 28.473], ["M5", 33.972, 33.873], ["M5", 33.972, 39.273], ["M5", 33.972, 44.673], ["M5", 33.972, 50.073], ["M5", 33.972, 55.473], ["M5", 33.972, 60.873], ["M5", 33.972, 66.273], ["M5", 39.372, 1.473], ["M5", 39.372, 6.873], ["M5", 39.372, 12.273], ["M5", 39.372, 17.673], ["M5", 39.372, 23.073], ["M5", 39.372, 28.473], ["M5", 39.372, 33.873], ["M5", 39.372, 39.273], ["M5", 39.372, 44.673], ["M5", 39.372, 50.073], ["M5", 39.372, 55.473], ["M5", 39.372, 60.873], ["M5", 39.372, 66.273], ["M5", 44.772, 1.473], ["M5", 44.772, 6.873], ["M5", 44.772, 12.273], ["M5", 44.772, 17.673], ["M5", 44.772, 23.073], ["M5", 44.772, 28.473], ["M5", 44.772, 33.873], ["M5", 44.772, 39.273], ["M5", 44.772, 44.673], ["M5", 44.772, 50.073], ["M5", 44.772, 55.473], ["M5", 44.772, 60.873], ["M5", 44.772, 66.273], ["M5", 50.172, 1.473], ["M5", 50.172, 6.873], ["M5", 50.172, 12.273], ["M5", 50.172, 17.673], ["M5", 50.172, 23.073], ["M5", 50.172, 28.473], ["M5", 50.172, 33.873], ["M5", 50.172, 39.273], ["M5", 50.172, 44.673], ["M5", 50.172, 50.073], ["M5", 50.172, 55.473], ["M5", 50.172, 60.873], ["M5", 50.172, 66.273], ["M5", 55.572, 1.473], ["M5", 55.572, 6.873], ["M5", 55.572, 12.273], ["M5", 55.572, 17.673], ["M5", 55.572, 23.073], ["M5", 55.572, 28.473], ["M5", 55.572, 33.873], ["M5", 55.572, 39.273], ["M5", 55.572, 44.673], ["M5", 55.572, 50.073], ["M5", 55.572, 55.473], ["M5", 55.572, 60.873], ["M5", 55.572, 66.273], ["M5", 60.972, 1.473], ["M5", 60.972, 6.873], ["M5", 60.972, 12.273], ["M5", 60.972, 17.673], ["M5", 60.972, 23.073], ["M5", 60.972, 28.473], ["M5", 60.972, 33.873], ["M5", 60.972, 39.273], ["M5", 60.972, 44.673], ["M5", 60.972, 50.073], ["M5", 60.972, 55.473], ["M5", 60.972, 60.873], ["M5", 60.972, 66.273], ["M5", 66.372, 1.473], ["M5", 66.372, 6.873], ["M5", 66.372, 12.273], ["M5", 66.372, 17.673], ["M5", 66.372, 23.073], ["M5", 66.372, 28.473], ["M5", 66.372, 33.873], ["M5", 66.372, 39.273], ["M5", 66.372, 44.673], ["M5", 66.372, 50.073], ["M5", 66.372, 55.473], ["M5", 66.372, 60.873], ["M5", 66.372, 66.273], ["M5", 71.772, 1.473], ["M5", 71.772, 6.873], ["M5", 71.772, 12.273], ["M5", 71.772, 17.673], ["M5", 71.772, 23.073], ["M5", 71.772, 28.473], ["M5", 71.772, 33.873], ["M5", 71.772, 39.273], ["M5", 71.772, 44.673], ["M5", 71.772, 50.073], ["M5", 71.772, 55.473], ["M5", 71.772, 60.873], ["M5", 71.772, 66.273], ["M5", 77.172, 1.473], ["M5", 77.172, 6.873], ["M5", 77.172, 12.273], ["M5", 77.172, 17.673], ["M5", 77.172, 23.073], ["M5", 77.172, 28.473], ["M5", 77.172, 33.873], ["M5", 77.172, 39.273], ["M5", 77.172, 44.673], ["M5", 77.172, 50.073], ["M5", 77.172, 55.473], ["M5", 77.172, 60.873], ["M5", 77.172, 66.273], ["M5", 82.572, 1.473], ["M5", 82.572, 6.873], ["M5", 82.572, 12.273], ["M5", 82.572, 17.673], ["M5", 82.572, 23.073], ["M5", 82.572, 28.473], ["M5", 82.572, 33.873], ["M5", 82.572, 39.273], ["M5", 82.572, 44.673], ["M5", 82.572, 50.073], ["M5", 82.572, 55.473], ["M5", 82.572, 60.873], ["M5", 82.572, 66.273], ["M5", 87.972, 1.473], ["M5", 87.972, 6.873], ["M5", 87.972, 12.273], ["M5", 87.972, 17.673], ["M5", 87.972, 23.073], ["M5", 87.972, 28.473], ["M5", 87.972, 33.873], ["M5", 87.972, 39.273], ["M5", 87.972, 44.673], ["M5", 87.972, 50.073], ["M5", 87.972, 55.473], ["M5", 87.972, 60.873], ["M5", 87.972, 66.273], ["M5", 93.372, 1.473], ["M5", 93.372, 6.873], ["M5", 93.372, 12.273], ["M5", 93.372, 17.673], ["M5", 93.372, 23.073], ["M5", 93.372, 28.473], ["M5", 93.372, 33.873], ["M5", 93.372, 39.273], ["M5", 93.372, 44.673], ["M5", 93.372, 50.073], ["M5", 93.372, 55.473], ["M5", 93.372, 60.873], ["M5", 93.372, 66.273]]
sources.VSS = [["M5", 1.380, 1.145], ["M5", 1.380, 6.489], ["M5", 1.380, 11.889], ["M5", 1.380, 17.289], ["M5", 1.380, 22.689], ["M5", 1.380, 28.089], ["M5", 1.380, 33.489], ["M5", 1.380, 38.889], ["M5", 1.380, 44.289], ["M5", 1.380, 49.689], ["M5", 1.380, 55.089], ["M5", 1.380, 60.489], ["M5", 1.380, 65.889], ["M5", 6.780, 1.145], ["M5", 6.780, 6.489], ["M5", 6.780, 11.889], ["M5", 6.780, 17.289], ["M5", 6.780, 22.689], ["M5", 6.780, 28.089], ["M5", 6.780, 33.489], ["M5", 6.780, 38.889], ["M5", 6.780, 44.289], ["M5", 6.780, 49.689], ["M5", 6.780, 55.089], ["M5", 6.780, 60.489], ["M5", 6.780, 65.889], ["M5", 12.180, 1.145], ["M5", 12.180, 6.489], ["M5", 12.180, 11.889], ["M5", 12.180, 17.289], ["M5", 12.180, 22.689], ["M5", 12.180, 28.089], ["M5", 12.180, 33.489], ["M5", 12.180, 38.889], ["M5", 12.180, 44.289], ["M5", 12.180, 49.689], ["M5", 12.180, 55.089], ["M5", 12.180, 60.489], ["M5", 12.180, 65.889], ["M5", 17.580, 1.145], ["M5", 17.580, 6.489], ["M5", 17.580, 11.889], ["M5", 17.580, 17.289], ["M5", 17.580, 22.689], ["M5", 17.580, 28.089], ["M5", 17.580, 33.489], ["M5", 17.580, 38.889], ["M5", 17.580, 44.289], ["M5", 17.580, 49.689], ["M5", 17.580, 55.089], ["M5", 17.580, 60.489], ["M5", 17.580, 65.889], ["M5", 22.980, 1.145], ["M5", 22.980, 6.489], ["M5", 22.980, 11.889], ["M5", 22.980, 17.289], ["M5", 22.980, 22.689], ["M5", 22.980, 28.089], ["M5", 22.980, 33.489], ["M5", 22.980, 38.889], ["M5", 22.980, 44.289], ["M5", 22.980, 49.689], ["M5", 22.980, 55.089], ["M5", 22.980, 60.489], ["M5", 22.980, 65.889], ["M5", 28.380, 1.145], ["M5", 28.380, 6.489], ["M5", 28.380, 11.889], ["M5", 28.380, 17.289], ["M5", 28.380, 22.689], ["M5", 28.380, 28.089], ["M5", 28.380, 33.489], ["M5", 28.380, 38.889], ["M5", 28.380, 44.289], ["M5", 28.380, 49.689], ["M5", 28.380, 55.089], ["M5", 28.380, 60.489], ["M5", 28.380, 65.889], ["M5", 33.780, 1.145], ["M5", 33.780, 6.489], ["M5", 33.780, 11.889], ["M5", 33.780, 17.289], ["M5", 33.780, 22.689], ["M5", 33.780, 28.089], ["M5", 33.780, 33.489], ["M5", 33.780, 38.889], ["M5", 33.780, 44.289], ["M5", 33.780, 49.689], ["M5", 33.780, 55.089], ["M5", 33.780, 60.489], ["M5", 33.780, 65.889], ["M5", 39.180, 1.145], ["M5", 39.180, 6.489], ["M5", 39.180, 11.889], ["M5", 39.180, 17.289], ["M5", 39.180, 22.689], ["M5", 39.180, 28.089], ["M5", 39.180, 33.489], ["M5", 39.180, 38.889], ["M5", 39.180, 44.289], ["M5", 39.180, 49.689], ["M5", 39.180, 55.089], ["M5", 39.180, 60.489], ["M5", 39.180, 65.889], ["M5", 44.580, 1.145], ["M5", 44.580, 6.489], ["M5", 44.580, 11.889], ["M5", 44.580, 17.289], ["M5", 44.580, 22.689], ["M5", 44.580, 28.089], ["M5", 44.580, 33.489], ["M5", 44.580, 38.889], ["M5", 44.580, 44.289], ["M5", 44.580, 49.689], ["M5", 44.580, 55.089], ["M5", 44.580, 60.489], ["M5", 44.580, 65.889], ["M5", 49.980, 1.145], ["M5", 49.980, 6.489], ["M5", 49.980, 11.889], ["M5", 49.980, 17.289], ["M5", 49.980, 22.689], ["M5", 49.980, 28.089], ["M5", 49.980, 33.489], ["M5", 49.980, 38.889], ["M5", 49.980, 44.289], ["M5", 49.980, 49.689], ["M5", 49.980, 55.089], ["M5", 49.980, 60.489], ["M5", 49.980, 65.889], ["M5", 55.380, 1.145], ["M5", 55.380, 6.489], ["M5", 55.380, 11.889], ["M5", 55.380, 17.289], ["M5", 55.380, 22.689], ["M5", 55.380, 28.089], ["M5", 55.380, 33.489], ["M5", 55.380, 38.889], ["M5", 55.380, 44.289], ["M5", 55.380, 49.689], ["M5", 55.380, 55.089], ["M5", 55.380, 60.489], ["M5", 55.380, 65.889], ["M5", 60.780, 1.145], ["M5", 60.780, 6.489], ["M5", 60.780, 11.889], ["M5", 60.780, 17.289], ["M5", 60.780, 22.689], ["M5", 60.780, 28.089], ["M5", 60.780, 33.489], ["M5", 60.780, 38.889], ["M5", 60.780, 44.289], ["M5", 60.780, 49.689], ["M5", 60.780, 55.089], ["M5", 60.780, 60.489], ["M5", 60.780, 65.889], ["M5", 66.180, 1.145], ["M5", 66.180, 6.489], ["M5", 66.180, 11.889], ["M5", 66.180, 17.289], ["M5", 66.180, 22.689], ["M5", 66.180, 28.089], ["M5", 66.180, 33.489], ["M5", 66.180, 38.889], ["M5", 66.180, 44.289], ["M5", 66.180, 49.689], ["M5", 66.180, 55.089], ["M5", 66.180, 60.489], ["M5", 66.180, 65.889], ["M5", 71.580, 1.145], ["M5", 71.580, 6.489], ["M5", 71.580, 11.889], ["M5", 71.580, 17.289], ["M5", 71.580, 22.689], ["M5", 71.580, 28.089], ["M5", 71.580, 33.489], ["M5", 71.580, 38.889], ["M5", 71.580, 44.289], ["M5", 71.580, 49.689], ["M5", 71.580, 55.089], ["M5", 71.580, 60.489], ["M5", 71.580, 65.889], ["M5", 76.980, 1.145], ["M5", 76.980, 6.489], ["M5", 76.980, 11.889], ["M5", 76.980, 17.289], ["M5", 76.980, 22.689], ["M5", 76.980, 28.089], ["M5", 76.980, 33.489], ["M5", 76.980, 38.889], ["M5", 76.980, 44.289], ["M5", 76.980, 49.689], ["M5", 76.980, 55.089], ["M5", 76.980, 60.489], ["M5", 76.980, 65.889], ["M5", 82.380, 1.145], ["M5", 82.380, 6.489], ["M5", 82.380, 11.889], ["M5", 82.380, 17.289], ["M5", 82.380, 22.689], ["M5", 82.380, 28.089], ["M5", 82.380, 33.489], ["M5", 82.380, 38.889], ["M5", 82.380, 44.289], ["M5", 82.380, 49.689], ["M5", 82.380, 55.089], ["M5", 82.380, 60.489], ["M5", 82.380, 65.889], ["M5", 87.780, 1.145], ["M5", 87.780, 6.489], ["M5", 87.780, 11.889], ["M5", 87.780, 17.289], ["M5", 87.780, 22.689], ["M5", 87.780, 28.089], ["M5", 87.780, 33.489], ["M5", 87.780, 38.889], ["M5", 87.780, 44.289], ["M5", 87.780, 49.689], ["M5", 87.780, 55.089], ["M5", 87.780, 60.489], ["M5", 87.780, 65.889], ["M5", 93.180, 1.145], ["M5", 93.180, 6.489], ["M5", 93.180, 11.889], ["M5", 93.180, 17.289], ["M5", 93.180, 22.689], ["M5", 93.180, 28.089], ["M5", 93.180, 33.489], ["M5", 93.180, 38.889], ["M5", 93.180, 44.289], ["M5", 93.180, 49.689], ["M5", 93.180, 55.089], ["M5", 93.180, 60.489], ["M5", 93.180, 65.889]]
