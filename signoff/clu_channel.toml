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
