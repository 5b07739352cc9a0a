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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; in function mode scan_en is 0"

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
from = ["u_fifo.storage"]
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
# The partition is fed where the top joins it: the top's M5-to-M6 vias on the partition's M5 straps.
[power]
sources.VDD = [["M5", 1.572, 3.801], ["M5", 1.572, 9.201], ["M5", 1.572, 14.601], ["M5", 1.572, 20.001], ["M5", 1.572, 25.401], ["M5", 1.572, 30.801], ["M5", 1.572, 36.201], ["M5", 1.572, 41.601], ["M5", 1.572, 47.001], ["M5", 1.572, 52.401], ["M5", 1.572, 57.801], ["M5", 1.572, 63.201], ["M5", 1.572, 68.601], ["M5", 6.972, 3.801], ["M5", 6.972, 9.201], ["M5", 6.972, 14.601], ["M5", 6.972, 20.001], ["M5", 6.972, 25.401], ["M5", 6.972, 30.801], ["M5", 6.972, 36.201], ["M5", 6.972, 41.601], ["M5", 6.972, 47.001], ["M5", 6.972, 52.401], ["M5", 6.972, 57.801], ["M5", 6.972, 63.201], ["M5", 6.972, 68.601], ["M5", 12.372, 3.801], ["M5", 12.372, 9.201], ["M5", 12.372, 14.601], ["M5", 12.372, 20.001], ["M5", 12.372, 25.401], ["M5", 12.372, 30.801], ["M5", 12.372, 36.201], ["M5", 12.372, 41.601], ["M5", 12.372, 47.001], ["M5", 12.372, 52.401], ["M5", 12.372, 57.801], ["M5", 12.372, 63.201], ["M5", 12.372, 68.601], ["M5", 17.772, 3.801], ["M5", 17.772, 9.201], ["M5", 17.772, 14.601], ["M5", 17.772, 20.001], ["M5", 17.772, 25.401], ["M5", 17.772, 30.801], ["M5", 17.772, 36.201], ["M5", 17.772, 41.601], ["M5", 17.772, 47.001], ["M5", 17.772, 52.401], ["M5", 17.772, 57.801], ["M5", 17.772, 63.201], ["M5", 17.772, 68.601], ["M5", 23.172, 3.801], ["M5", 23.172, 9.201], ["M5", 23.172, 14.601], ["M5", 23.172, 20.001], ["M5", 23.172, 25.401], ["M5", 23.172, 30.801], ["M5", 23.172, 36.201], ["M5", 23.172, 41.601], ["M5", 23.172, 47.001], ["M5", 23.172, 52.401], ["M5", 23.172, 57.801], ["M5", 23.172, 63.201], ["M5", 23.172, 68.601], ["M5", 28.572, 3.801], ["M5", 28.572, 9.201], ["M5", 28.572, 14.601], ["M5", 28.572, 20.001], ["M5", 28.572, 25.401], ["M5", 28.572, 30.801], ["M5", 28.572, 36.201], ["M5", 28.572, 41.601], ["M5", 28.572, 47.001], ["M5", 28.572, 52.401], ["M5", 28.572, 57.801], ["M5", 28.572, 63.201], ["M5", 28.572, 68.601], ["M5", 33.972, 3.801], ["M5", 33.972, 9.201], ["M5", 33.972, 14.601], ["M5", 33.972, 20.001], ["M5", 33.972, 25.401], ["M5", 33.972, 30.801], ["M5", 33.972, 36.201], ["M5", 33.972, 41.601], ["M5", 33.972, 47.001], ["M5", 33.972, 52.401], ["M5", 33.972, 57.801], ["M5", 33.972, 63.201], ["M5", 33.972, 68.601], ["M5", 39.372, 3.801], ["M5", 39.372, 9.201], ["M5", 39.372, 14.601], ["M5", 39.372, 20.001], ["M5", 39.372, 25.401], ["M5", 39.372, 30.801], ["M5", 39.372, 36.201], ["M5", 39.372, 41.601], ["M5", 39.372, 47.001], ["M5", 39.372, 52.401], ["M5", 39.372, 57.801], ["M5", 39.372, 63.201], ["M5", 39.372, 68.601], ["M5", 44.772, 3.801], ["M5", 44.772, 9.201], ["M5", 44.772, 14.601], ["M5", 44.772, 20.001], ["M5", 44.772, 25.401], ["M5", 44.772, 30.801], ["M5", 44.772, 36.201], ["M5", 44.772, 41.601], ["M5", 44.772, 47.001], ["M5", 44.772, 52.401], ["M5", 44.772, 57.801], ["M5", 44.772, 63.201], ["M5", 44.772, 68.601], ["M5", 50.172, 3.801], ["M5", 50.172, 9.201], ["M5", 50.172, 14.601], ["M5", 50.172, 20.001], ["M5", 50.172, 25.401], ["M5", 50.172, 30.801], ["M5", 50.172, 36.201], ["M5", 50.172, 41.601], ["M5", 50.172, 47.001], ["M5", 50.172, 52.401], ["M5", 50.172, 57.801], ["M5", 50.172, 63.201], ["M5", 50.172, 68.601], ["M5", 55.572, 3.801], ["M5", 55.572, 9.201], ["M5", 55.572, 14.601], ["M5", 55.572, 20.001], ["M5", 55.572, 25.401], ["M5", 55.572, 30.801], ["M5", 55.572, 36.201], ["M5", 55.572, 41.601], ["M5", 55.572, 47.001], ["M5", 55.572, 52.401], ["M5", 55.572, 57.801], ["M5", 55.572, 63.201], ["M5", 55.572, 68.601], ["M5", 60.972, 3.801], ["M5", 60.972, 9.201], ["M5", 60.972, 14.601], ["M5", 60.972, 20.001], ["M5", 60.972, 25.401], ["M5", 60.972, 30.801], ["M5", 60.972, 36.201], ["M5", 60.972, 41.601], ["M5", 60.972, 47.001], ["M5", 60.972, 52.401], ["M5", 60.972, 57.801], ["M5", 60.972, 63.201], ["M5", 60.972, 68.601], ["M5", 66.372, 3.801], ["M5", 66.372, 9.201], ["M5", 66.372, 14.601], ["M5", 66.372, 20.001], ["M5", 66.372, 25.401], ["M5", 66.372, 30.801], ["M5", 66.372, 36.201], ["M5", 66.372, 41.601], ["M5", 66.372, 47.001], ["M5", 66.372, 52.401], ["M5", 66.372, 57.801], ["M5", 66.372, 63.201], ["M5", 66.372, 68.601], ["M5", 71.772, 3.801], ["M5", 71.772, 9.201], ["M5", 71.772, 14.601], ["M5", 71.772, 20.001], ["M5", 71.772, 25.401], ["M5", 71.772, 30.801], ["M5", 71.772, 36.201], ["M5", 71.772, 41.601], ["M5", 71.772, 47.001], ["M5", 71.772, 52.401], ["M5", 71.772, 57.801], ["M5", 71.772, 63.201], ["M5", 71.772, 68.601], ["M5", 77.172, 3.801], ["M5", 77.172, 9.201], ["M5", 77.172, 14.601], ["M5", 77.172, 20.001], ["M5", 77.172, 25.401], ["M5", 77.172, 30.801], ["M5", 77.172, 36.201], ["M5", 77.172, 41.601], ["M5", 77.172, 47.001], ["M5", 77.172, 52.401], ["M5", 77.172, 57.801], ["M5", 77.172, 63.201], ["M5", 77.172, 68.601], ["M5", 82.572, 3.801], ["M5", 82.572, 9.201], ["M5", 82.572, 14.601], ["M5", 82.572, 20.001], ["M5", 82.572, 25.401], ["M5", 82.572, 30.801], ["M5", 82.572, 36.201], ["M5", 82.572, 41.601], ["M5", 82.572, 47.001], ["M5", 82.572, 52.401], ["M5", 82.572, 57.801], ["M5", 82.572, 63.201], ["M5", 82.572, 68.601], ["M5", 87.972, 3.801], ["M5", 87.972, 9.201], ["M5", 87.972, 14.601], ["M5", 87.972, 20.001], ["M5", 87.972, 25.401], ["M5", 87.972, 30.801], ["M5", 87.972, 36.201], ["M5", 87.972, 41.601], ["M5", 87.972, 47.001], ["M5", 87.972, 52.401], ["M5", 87.972, 57.801], ["M5", 87.972, 63.201], ["M5", 87.972, 68.601], ["M5", 93.372, 3.801], ["M5", 93.372, 9.201], ["M5", 93.372, 14.601], ["M5", 93.372, 20.001], ["M5", 93.372, 25.401], ["M5", 93.372, 30.801], ["M5", 93.372, 36.201], ["M5", 93.372, 41.601], ["M5", 93.372, 47.001], ["M5", 93.372, 52.401], ["M5", 93.372, 57.801], ["M5", 93.372, 63.201], ["M5", 93.372, 68.601]]
sources.VSS = [["M5", 1.380, 3.417], ["M5", 1.380, 8.817], ["M5", 1.380, 14.217], ["M5", 1.380, 19.617], ["M5", 1.380, 25.017], ["M5", 1.380, 30.417], ["M5", 1.380, 35.817], ["M5", 1.380, 41.217], ["M5", 1.380, 46.617], ["M5", 1.380, 52.017], ["M5", 1.380, 57.417], ["M5", 1.380, 62.817], ["M5", 1.380, 68.217], ["M5", 6.780, 3.417], ["M5", 6.780, 8.817], ["M5", 6.780, 14.217], ["M5", 6.780, 19.617], ["M5", 6.780, 25.017], ["M5", 6.780, 30.417], ["M5", 6.780, 35.817], ["M5", 6.780, 41.217], ["M5", 6.780, 46.617], ["M5", 6.780, 52.017], ["M5", 6.780, 57.417], ["M5", 6.780, 62.817], ["M5", 6.780, 68.217], ["M5", 12.180, 3.417], ["M5", 12.180, 8.817], ["M5", 12.180, 14.217], ["M5", 12.180, 19.617], ["M5", 12.180, 25.017], ["M5", 12.180, 30.417], ["M5", 12.180, 35.817], ["M5", 12.180, 41.217], ["M5", 12.180, 46.617], ["M5", 12.180, 52.017], ["M5", 12.180, 57.417], ["M5", 12.180, 62.817], ["M5", 12.180, 68.217], ["M5", 17.580, 3.417], ["M5", 17.580, 8.817], ["M5", 17.580, 14.217], ["M5", 17.580, 19.617], ["M5", 17.580, 25.017], ["M5", 17.580, 30.417], ["M5", 17.580, 35.817], ["M5", 17.580, 41.217], ["M5", 17.580, 46.617], ["M5", 17.580, 52.017], ["M5", 17.580, 57.417], ["M5", 17.580, 62.817], ["M5", 17.580, 68.217], ["M5", 22.980, 3.417], ["M5", 22.980, 8.817], ["M5", 22.980, 14.217], ["M5", 22.980, 19.617], ["M5", 22.980, 25.017], ["M5", 22.980, 30.417], ["M5", 22.980, 35.817], ["M5", 22.980, 41.217], ["M5", 22.980, 46.617], ["M5", 22.980, 52.017], ["M5", 22.980, 57.417], ["M5", 22.980, 62.817], ["M5", 22.980, 68.217], ["M5", 28.380, 3.417], ["M5", 28.380, 8.817], ["M5", 28.380, 14.217], ["M5", 28.380, 19.617], ["M5", 28.380, 25.017], ["M5", 28.380, 30.417], ["M5", 28.380, 35.817], ["M5", 28.380, 41.217], ["M5", 28.380, 46.617], ["M5", 28.380, 52.017], ["M5", 28.380, 57.417], ["M5", 28.380, 62.817], ["M5", 28.380, 68.217], ["M5", 33.780, 3.417], ["M5", 33.780, 8.817], ["M5", 33.780, 14.217], ["M5", 33.780, 19.617], ["M5", 33.780, 25.017], ["M5", 33.780, 30.417], ["M5", 33.780, 35.817], ["M5", 33.780, 41.217], ["M5", 33.780, 46.617], ["M5", 33.780, 52.017], ["M5", 33.780, 57.417], ["M5", 33.780, 62.817], ["M5", 33.780, 68.217], ["M5", 39.180, 3.417], ["M5", 39.180, 8.817], ["M5", 39.180, 14.217], ["M5", 39.180, 19.617], ["M5", 39.180, 25.017], ["M5", 39.180, 30.417], ["M5", 39.180, 35.817], ["M5", 39.180, 41.217], ["M5", 39.180, 46.617], ["M5", 39.180, 52.017], ["M5", 39.180, 57.417], ["M5", 39.180, 62.817], ["M5", 39.180, 68.217], ["M5", 44.580, 3.417], ["M5", 44.580, 8.817], ["M5", 44.580, 14.217], ["M5", 44.580, 19.617], ["M5", 44.580, 25.017], ["M5", 44.580, 30.417], ["M5", 44.580, 35.817], ["M5", 44.580, 41.217], ["M5", 44.580, 46.617], ["M5", 44.580, 52.017], ["M5", 44.580, 57.417], ["M5", 44.580, 62.817], ["M5", 44.580, 68.217], ["M5", 49.980, 3.417], ["M5", 49.980, 8.817], ["M5", 49.980, 14.217], ["M5", 49.980, 19.617], ["M5", 49.980, 25.017], ["M5", 49.980, 30.417], ["M5", 49.980, 35.817], ["M5", 49.980, 41.217], ["M5", 49.980, 46.617], ["M5", 49.980, 52.017], ["M5", 49.980, 57.417], ["M5", 49.980, 62.817], ["M5", 49.980, 68.217], ["M5", 55.380, 3.417], ["M5", 55.380, 8.817], ["M5", 55.380, 14.217], ["M5", 55.380, 19.617], ["M5", 55.380, 25.017], ["M5", 55.380, 30.417], ["M5", 55.380, 35.817], ["M5", 55.380, 41.217], ["M5", 55.380, 46.617], ["M5", 55.380, 52.017], ["M5", 55.380, 57.417], ["M5", 55.380, 62.817], ["M5", 55.380, 68.217], ["M5", 60.780, 3.417], ["M5", 60.780, 8.817], ["M5", 60.780, 14.217], ["M5", 60.780, 19.617], ["M5", 60.780, 25.017], ["M5", 60.780, 30.417], ["M5", 60.780, 35.817], ["M5", 60.780, 41.217], ["M5", 60.780, 46.617], ["M5", 60.780, 52.017], ["M5", 60.780, 57.417], ["M5", 60.780, 62.817], ["M5", 60.780, 68.217], ["M5", 66.180, 3.417], ["M5", 66.180, 8.817], ["M5", 66.180, 14.217], ["M5", 66.180, 19.617], ["M5", 66.180, 25.017], ["M5", 66.180, 30.417], ["M5", 66.180, 35.817], ["M5", 66.180, 41.217], ["M5", 66.180, 46.617], ["M5", 66.180, 52.017], ["M5", 66.180, 57.417], ["M5", 66.180, 62.817], ["M5", 66.180, 68.217], ["M5", 71.580, 3.417], ["M5", 71.580, 8.817], ["M5", 71.580, 14.217], ["M5", 71.580, 19.617], ["M5", 71.580, 25.017], ["M5", 71.580, 30.417], ["M5", 71.580, 35.817], ["M5", 71.580, 41.217], ["M5", 71.580, 46.617], ["M5", 71.580, 52.017], ["M5", 71.580, 57.417], ["M5", 71.580, 62.817], ["M5", 71.580, 68.217], ["M5", 76.980, 3.417], ["M5", 76.980, 8.817], ["M5", 76.980, 14.217], ["M5", 76.980, 19.617], ["M5", 76.980, 25.017], ["M5", 76.980, 30.417], ["M5", 76.980, 35.817], ["M5", 76.980, 41.217], ["M5", 76.980, 46.617], ["M5", 76.980, 52.017], ["M5", 76.980, 57.417], ["M5", 76.980, 62.817], ["M5", 76.980, 68.217], ["M5", 82.380, 3.417], ["M5", 82.380, 8.817], ["M5", 82.380, 14.217], ["M5", 82.380, 19.617], ["M5", 82.380, 25.017], ["M5", 82.380, 30.417], ["M5", 82.380, 35.817], ["M5", 82.380, 41.217], ["M5", 82.380, 46.617], ["M5", 82.380, 52.017], ["M5", 82.380, 57.417], ["M5", 82.380, 62.817], ["M5", 82.380, 68.217], ["M5", 87.780, 3.417], ["M5", 87.780, 8.817], ["M5", 87.780, 14.217], ["M5", 87.780, 19.617], ["M5", 87.780, 25.017], ["M5", 87.780, 30.417], ["M5", 87.780, 35.817], ["M5", 87.780, 41.217], ["M5", 87.780, 46.617], ["M5", 87.780, 52.017], ["M5", 87.780, 57.417], ["M5", 87.780, 62.817], ["M5", 87.780, 68.217], ["M5", 93.180, 3.417], ["M5", 93.180, 8.817], ["M5", 93.180, 14.217], ["M5", 93.180, 19.617], ["M5", 93.180, 25.017], ["M5", 93.180, 30.417], ["M5", 93.180, 35.817], ["M5", 93.180, 41.217], ["M5", 93.180, 46.617], ["M5", 93.180, 52.017], ["M5", 93.180, 57.417], ["M5", 93.180, 62.817], ["M5", 93.180, 68.217]]
