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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; in function mode scan_en and test_mode are 0, so a change seen only with a clock gate's test pin raised is left to the scan shift simulation of the final netlists"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every transfer is one 16-byte bucket, so address bits 3:0 are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_bid"]
reason = "SEQ and NONSEQ transfers are served alike; one write is outstanding at a time, so its response needs no ID"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.fab_quiet_q", "u_axi.u_ar_fifo.rd_done_q", "u_axi.u_ar_fifo.rd_gray_q", "u_axi.u_ar_fifo.rd_stop_q", "u_axi.u_ar_fifo.wr_done_q", "u_axi.u_ar_fifo.wr_gray_q", "u_axi.u_ar_fifo.wr_stop_q", "u_axi.u_b_fifo.rd_done_q", "u_axi.u_b_fifo.rd_gray_q", "u_axi.u_b_fifo.rd_stop_q", "u_axi.u_b_fifo.wr_done_q", "u_axi.u_b_fifo.wr_gray_q", "u_axi.u_b_fifo.wr_stop_q", "u_axi.u_r_fifo.rd_done_q", "u_axi.u_r_fifo.rd_gray_q", "u_axi.u_r_fifo.rd_stop_q", "u_axi.u_r_fifo.wr_done_q", "u_axi.u_r_fifo.wr_gray_q", "u_axi.u_r_fifo.wr_stop_q", "u_axi.u_w_fifo.rd_done_q", "u_axi.u_w_fifo.rd_gray_q", "u_axi.u_w_fifo.rd_stop_q", "u_axi.u_w_fifo.wr_done_q", "u_axi.u_w_fifo.wr_gray_q", "u_axi.u_w_fifo.wr_stop_q", "u_regs.ack_q", "u_regs.req_q"]
reason = "Gray pointers and clear-handshake flags of the AXI FIFOs, the drain flag, and the register request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.u_ar_fifo.storage_entry[*].data_q", "u_axi.u_w_fifo.storage_entry[*].data_q", "u_axi.u_r_fifo.storage_entry[*].data_q", "u_axi.u_b_fifo.storage_entry[*].data_q"]
reason = "AXI FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.addr_q", "u_regs.write_q", "u_regs.wdata_q", "u_regs.rdata_q"]
reason = "register access fields held stable from the request toggle until its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "port_rst_n*"]
to = ["u_chan*.core_rst_n", "u_chan*.port_rst_n"]
modes = ["func"]
reason = "raw resets of the partitions, synchronized inside each partition, whose own sign-off checks that crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through their synchronizers in each domain"

# POWER
# Static IR drop is fed at the chip's bumps: a 40 um fine-pitch copper-pillar array over the die, VDD and VSS in a
# checkerboard, each bump feeding the M9 straps of its net under its 20 um pad at three points.
[power]
sources.VDD = [["M9", 31.280, 13.833], ["M9", 31.280, 20.500], ["M9", 31.280, 27.167], ["M9", 31.280, 93.833], ["M9", 31.280, 100.500], ["M9", 31.280, 107.167], ["M9", 31.280, 173.833], ["M9", 31.280, 180.500], ["M9", 31.280, 187.167], ["M9", 52.880, 53.833], ["M9", 52.880, 60.500], ["M9", 52.880, 67.167], ["M9", 52.880, 133.833], ["M9", 52.880, 140.500], ["M9", 52.880, 147.167], ["M9", 96.080, 13.833], ["M9", 96.080, 20.500], ["M9", 96.080, 27.167], ["M9", 96.080, 93.833], ["M9", 96.080, 100.500], ["M9", 96.080, 107.167], ["M9", 96.080, 173.833], ["M9", 96.080, 180.500], ["M9", 96.080, 187.167], ["M9", 139.280, 53.833], ["M9", 139.280, 60.500], ["M9", 139.280, 67.167], ["M9", 139.280, 133.833], ["M9", 139.280, 140.500], ["M9", 139.280, 147.167], ["M9", 182.480, 13.833], ["M9", 182.480, 20.500], ["M9", 182.480, 27.167], ["M9", 182.480, 93.833], ["M9", 182.480, 100.500], ["M9", 182.480, 107.167], ["M9", 182.480, 173.833], ["M9", 182.480, 180.500], ["M9", 182.480, 187.167], ["M9", 225.680, 53.833], ["M9", 225.680, 60.500], ["M9", 225.680, 67.167], ["M9", 225.680, 133.833], ["M9", 225.680, 140.500], ["M9", 225.680, 147.167], ["M9", 268.880, 13.833], ["M9", 268.880, 20.500], ["M9", 268.880, 27.167], ["M9", 268.880, 93.833], ["M9", 268.880, 100.500], ["M9", 268.880, 107.167], ["M9", 268.880, 173.833], ["M9", 268.880, 180.500], ["M9", 268.880, 187.167], ["M9", 290.480, 53.833], ["M9", 290.480, 60.500], ["M9", 290.480, 67.167], ["M9", 290.480, 133.833], ["M9", 290.480, 140.500], ["M9", 290.480, 147.167], ["M9", 333.680, 13.833], ["M9", 333.680, 20.500], ["M9", 333.680, 27.167], ["M9", 333.680, 93.833], ["M9", 333.680, 100.500], ["M9", 333.680, 107.167], ["M9", 333.680, 173.833], ["M9", 333.680, 180.500], ["M9", 333.680, 187.167], ["M9", 376.880, 53.833], ["M9", 376.880, 60.500], ["M9", 376.880, 67.167], ["M9", 376.880, 133.833], ["M9", 376.880, 140.500], ["M9", 376.880, 147.167], ["M9", 420.080, 13.833], ["M9", 420.080, 20.500], ["M9", 420.080, 27.167], ["M9", 420.080, 93.833], ["M9", 420.080, 100.500], ["M9", 420.080, 107.167], ["M9", 420.080, 173.833], ["M9", 420.080, 180.500], ["M9", 420.080, 187.167]]
sources.VSS = [["M9", 28.680, 53.833], ["M9", 28.680, 60.500], ["M9", 28.680, 67.167], ["M9", 28.680, 133.833], ["M9", 28.680, 140.500], ["M9", 28.680, 147.167], ["M9", 50.280, 13.833], ["M9", 50.280, 20.500], ["M9", 50.280, 27.167], ["M9", 50.280, 93.833], ["M9", 50.280, 100.500], ["M9", 50.280, 107.167], ["M9", 50.280, 173.833], ["M9", 50.280, 180.500], ["M9", 50.280, 187.167], ["M9", 93.480, 53.833], ["M9", 93.480, 60.500], ["M9", 93.480, 67.167], ["M9", 93.480, 133.833], ["M9", 93.480, 140.500], ["M9", 93.480, 147.167], ["M9", 136.680, 13.833], ["M9", 136.680, 20.500], ["M9", 136.680, 27.167], ["M9", 136.680, 93.833], ["M9", 136.680, 100.500], ["M9", 136.680, 107.167], ["M9", 136.680, 173.833], ["M9", 136.680, 180.500], ["M9", 136.680, 187.167], ["M9", 179.880, 53.833], ["M9", 179.880, 60.500], ["M9", 179.880, 67.167], ["M9", 179.880, 133.833], ["M9", 179.880, 140.500], ["M9", 179.880, 147.167], ["M9", 223.080, 13.833], ["M9", 223.080, 20.500], ["M9", 223.080, 27.167], ["M9", 223.080, 93.833], ["M9", 223.080, 100.500], ["M9", 223.080, 107.167], ["M9", 223.080, 173.833], ["M9", 223.080, 180.500], ["M9", 223.080, 187.167], ["M9", 266.280, 53.833], ["M9", 266.280, 60.500], ["M9", 266.280, 67.167], ["M9", 266.280, 133.833], ["M9", 266.280, 140.500], ["M9", 266.280, 147.167], ["M9", 309.480, 13.833], ["M9", 309.480, 20.500], ["M9", 309.480, 27.167], ["M9", 309.480, 93.833], ["M9", 309.480, 100.500], ["M9", 309.480, 107.167], ["M9", 309.480, 173.833], ["M9", 309.480, 180.500], ["M9", 309.480, 187.167], ["M9", 331.080, 53.833], ["M9", 331.080, 60.500], ["M9", 331.080, 67.167], ["M9", 331.080, 133.833], ["M9", 331.080, 140.500], ["M9", 331.080, 147.167], ["M9", 374.280, 13.833], ["M9", 374.280, 20.500], ["M9", 374.280, 27.167], ["M9", 374.280, 93.833], ["M9", 374.280, 100.500], ["M9", 374.280, 107.167], ["M9", 374.280, 173.833], ["M9", 374.280, 180.500], ["M9", 374.280, 187.167], ["M9", 417.480, 53.833], ["M9", 417.480, 60.500], ["M9", 417.480, 67.167], ["M9", 417.480, 133.833], ["M9", 417.480, 140.500], ["M9", 417.480, 147.167]]
