include = "signoff/clu_top_1250.limits.toml"
name = "clu_top_1250_depth"
design = "build/depth/src/design.json"
patience = 3

[files]
synth = "build/depth/clu_top/synth/clu_top.v"
def = "build/respin_ar/clu_top/final.def"
gds = "build/respin_ar/clu_top/final.gds"


# RELEASE 1.6
# Release 1.6 takes the miss-table depth from one package of the RTL. At the built depth of 37 synthesis gives
# release 1.5's netlist byte for byte (make depth-same-netlist), so the top is release 1.5's layout, built from
# that netlist by the grade's flow and the recovery stage (respin/respin.mk). It takes release 1.4's place in the
# chip: its ports, pins, pin order and outline are release 1.4's, and M8, M9 and their vias V7 and V8, which
# carry only the power grid and its bump pins, are unchanged.
[frozen]
start = "build/ar/clu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "releases 1.5 and 1.6 are placed and routed again from the mended RTL inside release 1.4's boundary, pins and power grid, so that it takes release 1.4's place in the chip"

[[mode]]
name = "func"
sdc = ["build/depth/src/constraints/clu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/depth/src/constraints/clu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "clu_channel"
lef = "build/respin_ar/clu_channel/views/clu_channel.lef"
gds = "build/respin_ar/clu_channel/final.gds"
lib = { slow = "build/respin_ar/clu_channel/views/clu_channel_ss.lib", typical = "build/respin_ar/clu_channel/views/clu_channel_tt.lib", fast = "build/respin_ar/clu_channel/views/clu_channel_ff.lib" }
report = "build/signoff/clu_channel_1250_depth/report.json"

# Scan ports are timed in func only for their hold check, the outputs with 10 ps of output delay since
# nothing samples them there; shift budgets are a third of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.010]

# fab_rst_n is released on fab_clk by the host's reset flop, within the budget of the AHB inputs that the same
# host drives (interface specification, Resets).
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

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

# The raw core reset reaches three synchronizers. Each of the two in fab_clk is registered once more before
# fab_clk logic uses it as a level, so it is checked as a chain of three, whose second stage may feed only the
# third: a synchronizer output read by fab_clk logic as it stands fails here.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_fab.meta_q", "u_core_reset_fab.sync_q", "u_axi.u_core_rst_fab.meta_q", "u_axi.u_core_rst_fab.sync_q"]
stages = 3
modes = ["func"]
reason = "raw core reset, asserted asynchronously into the AHB front end's and the AXI master's fab_clk synchronizers and released through them, each output registered once more before use"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously into the core_clk reset synchronizer and released through it"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_axi.u_fab_rst_core.meta_q", "u_axi.u_fab_rst_core.sync_q"]
modes = ["func"]
reason = "fab_rst_n is released on fab_clk and timed there; into core_clk it is asserted asynchronously and released through the core side's reset synchronizer"

# POWER
# Static IR drop is fed at the chip's bumps: a 40 um fine-pitch copper-pillar array over the die, VDD and VSS in a
# checkerboard, each bump feeding the M9 straps of its net under its 20 um pad at three points. The lists are
# generated from the routed top by scripts/power_sources.tcl (make ir-estimate POWER_STAGE=final).
[power]
sources.VDD = [["M9", 28.080, 13.833], ["M9", 28.080, 20.500], ["M9", 28.080, 27.167], ["M9", 22.080, 13.833], ["M9", 22.080, 20.500], ["M9", 22.080, 27.167], ["M9", 16.080, 13.833], ["M9", 16.080, 20.500], ["M9", 16.080, 27.167], ["M9", 28.080, 93.833], ["M9", 28.080, 100.500], ["M9", 28.080, 107.167], ["M9", 22.080, 93.833], ["M9", 22.080, 100.500], ["M9", 22.080, 107.167], ["M9", 16.080, 93.833], ["M9", 16.080, 100.500], ["M9", 16.080, 107.167], ["M9", 28.080, 173.833], ["M9", 28.080, 180.500], ["M9", 28.080, 187.167], ["M9", 22.080, 173.833], ["M9", 22.080, 180.500], ["M9", 22.080, 187.167], ["M9", 16.080, 173.833], ["M9", 16.080, 180.500], ["M9", 16.080, 187.167], ["M9", 70.080, 53.833], ["M9", 70.080, 60.500], ["M9", 70.080, 67.167], ["M9", 64.080, 53.833], ["M9", 64.080, 60.500], ["M9", 64.080, 67.167], ["M9", 58.080, 53.833], ["M9", 58.080, 60.500], ["M9", 58.080, 67.167], ["M9", 52.080, 53.833], ["M9", 52.080, 60.500], ["M9", 52.080, 67.167], ["M9", 70.080, 133.833], ["M9", 70.080, 140.500], ["M9", 70.080, 147.167], ["M9", 64.080, 133.833], ["M9", 64.080, 140.500], ["M9", 64.080, 147.167], ["M9", 58.080, 133.833], ["M9", 58.080, 140.500], ["M9", 58.080, 147.167], ["M9", 52.080, 133.833], ["M9", 52.080, 140.500], ["M9", 52.080, 147.167], ["M9", 106.080, 13.833], ["M9", 106.080, 20.500], ["M9", 106.080, 27.167], ["M9", 100.080, 13.833], ["M9", 100.080, 20.500], ["M9", 100.080, 27.167], ["M9", 94.080, 13.833], ["M9", 94.080, 20.500], ["M9", 94.080, 27.167], ["M9", 106.080, 93.833], ["M9", 106.080, 100.500], ["M9", 106.080, 107.167], ["M9", 100.080, 93.833], ["M9", 100.080, 100.500], ["M9", 100.080, 107.167], ["M9", 94.080, 93.833], ["M9", 94.080, 100.500], ["M9", 94.080, 107.167], ["M9", 106.080, 173.833], ["M9", 106.080, 180.500], ["M9", 106.080, 187.167], ["M9", 100.080, 173.833], ["M9", 100.080, 180.500], ["M9", 100.080, 187.167], ["M9", 94.080, 173.833], ["M9", 94.080, 180.500], ["M9", 94.080, 187.167], ["M9", 148.080, 53.833], ["M9", 148.080, 60.500], ["M9", 148.080, 67.167], ["M9", 142.080, 53.833], ["M9", 142.080, 60.500], ["M9", 142.080, 67.167], ["M9", 136.080, 53.833], ["M9", 136.080, 60.500], ["M9", 136.080, 67.167], ["M9", 148.080, 133.833], ["M9", 148.080, 140.500], ["M9", 148.080, 147.167], ["M9", 142.080, 133.833], ["M9", 142.080, 140.500], ["M9", 142.080, 147.167], ["M9", 136.080, 133.833], ["M9", 136.080, 140.500], ["M9", 136.080, 147.167], ["M9", 190.080, 13.833], ["M9", 190.080, 20.500], ["M9", 190.080, 27.167], ["M9", 184.080, 13.833], ["M9", 184.080, 20.500], ["M9", 184.080, 27.167], ["M9", 178.080, 13.833], ["M9", 178.080, 20.500], ["M9", 178.080, 27.167], ["M9", 172.080, 13.833], ["M9", 172.080, 20.500], ["M9", 172.080, 27.167], ["M9", 190.080, 93.833], ["M9", 190.080, 100.500], ["M9", 190.080, 107.167], ["M9", 184.080, 93.833], ["M9", 184.080, 100.500], ["M9", 184.080, 107.167], ["M9", 178.080, 93.833], ["M9", 178.080, 100.500], ["M9", 178.080, 107.167], ["M9", 172.080, 93.833], ["M9", 172.080, 100.500], ["M9", 172.080, 107.167], ["M9", 190.080, 173.833], ["M9", 190.080, 180.500], ["M9", 190.080, 187.167], ["M9", 184.080, 173.833], ["M9", 184.080, 180.500], ["M9", 184.080, 187.167], ["M9", 178.080, 173.833], ["M9", 178.080, 180.500], ["M9", 178.080, 187.167], ["M9", 172.080, 173.833], ["M9", 172.080, 180.500], ["M9", 172.080, 187.167], ["M9", 226.080, 53.833], ["M9", 226.080, 60.500], ["M9", 226.080, 67.167], ["M9", 220.080, 53.833], ["M9", 220.080, 60.500], ["M9", 220.080, 67.167], ["M9", 214.080, 53.833], ["M9", 214.080, 60.500], ["M9", 214.080, 67.167], ["M9", 226.080, 133.833], ["M9", 226.080, 140.500], ["M9", 226.080, 147.167], ["M9", 220.080, 133.833], ["M9", 220.080, 140.500], ["M9", 220.080, 147.167], ["M9", 214.080, 133.833], ["M9", 214.080, 140.500], ["M9", 214.080, 147.167], ["M9", 268.080, 13.833], ["M9", 268.080, 20.500], ["M9", 268.080, 27.167], ["M9", 262.080, 13.833], ["M9", 262.080, 20.500], ["M9", 262.080, 27.167], ["M9", 256.080, 13.833], ["M9", 256.080, 20.500], ["M9", 256.080, 27.167], ["M9", 268.080, 93.833], ["M9", 268.080, 100.500], ["M9", 268.080, 107.167], ["M9", 262.080, 93.833], ["M9", 262.080, 100.500], ["M9", 262.080, 107.167], ["M9", 256.080, 93.833], ["M9", 256.080, 100.500], ["M9", 256.080, 107.167], ["M9", 268.080, 173.833], ["M9", 268.080, 180.500], ["M9", 268.080, 187.167], ["M9", 262.080, 173.833], ["M9", 262.080, 180.500], ["M9", 262.080, 187.167], ["M9", 256.080, 173.833], ["M9", 256.080, 180.500], ["M9", 256.080, 187.167], ["M9", 310.080, 53.833], ["M9", 310.080, 60.500], ["M9", 310.080, 67.167], ["M9", 304.080, 53.833], ["M9", 304.080, 60.500], ["M9", 304.080, 67.167], ["M9", 298.080, 53.833], ["M9", 298.080, 60.500], ["M9", 298.080, 67.167], ["M9", 292.080, 53.833], ["M9", 292.080, 60.500], ["M9", 292.080, 67.167], ["M9", 310.080, 133.833], ["M9", 310.080, 140.500], ["M9", 310.080, 147.167], ["M9", 304.080, 133.833], ["M9", 304.080, 140.500], ["M9", 304.080, 147.167], ["M9", 298.080, 133.833], ["M9", 298.080, 140.500], ["M9", 298.080, 147.167], ["M9", 292.080, 133.833], ["M9", 292.080, 140.500], ["M9", 292.080, 147.167], ["M9", 346.080, 13.833], ["M9", 346.080, 20.500], ["M9", 346.080, 27.167], ["M9", 340.080, 13.833], ["M9", 340.080, 20.500], ["M9", 340.080, 27.167], ["M9", 334.080, 13.833], ["M9", 334.080, 20.500], ["M9", 334.080, 27.167], ["M9", 346.080, 93.833], ["M9", 346.080, 100.500], ["M9", 346.080, 107.167], ["M9", 340.080, 93.833], ["M9", 340.080, 100.500], ["M9", 340.080, 107.167], ["M9", 334.080, 93.833], ["M9", 334.080, 100.500], ["M9", 334.080, 107.167], ["M9", 346.080, 173.833], ["M9", 346.080, 180.500], ["M9", 346.080, 187.167], ["M9", 340.080, 173.833], ["M9", 340.080, 180.500], ["M9", 340.080, 187.167], ["M9", 334.080, 173.833], ["M9", 334.080, 180.500], ["M9", 334.080, 187.167], ["M9", 388.080, 53.833], ["M9", 388.080, 60.500], ["M9", 388.080, 67.167], ["M9", 382.080, 53.833], ["M9", 382.080, 60.500], ["M9", 382.080, 67.167], ["M9", 376.080, 53.833], ["M9", 376.080, 60.500], ["M9", 376.080, 67.167], ["M9", 388.080, 133.833], ["M9", 388.080, 140.500], ["M9", 388.080, 147.167], ["M9", 382.080, 133.833], ["M9", 382.080, 140.500], ["M9", 382.080, 147.167], ["M9", 376.080, 133.833], ["M9", 376.080, 140.500], ["M9", 376.080, 147.167], ["M9", 430.080, 13.833], ["M9", 430.080, 20.500], ["M9", 430.080, 27.167], ["M9", 424.080, 13.833], ["M9", 424.080, 20.500], ["M9", 424.080, 27.167], ["M9", 418.080, 13.833], ["M9", 418.080, 20.500], ["M9", 418.080, 27.167], ["M9", 412.080, 13.833], ["M9", 412.080, 20.500], ["M9", 412.080, 27.167], ["M9", 430.080, 93.833], ["M9", 430.080, 100.500], ["M9", 430.080, 107.167], ["M9", 424.080, 93.833], ["M9", 424.080, 100.500], ["M9", 424.080, 107.167], ["M9", 418.080, 93.833], ["M9", 418.080, 100.500], ["M9", 418.080, 107.167], ["M9", 412.080, 93.833], ["M9", 412.080, 100.500], ["M9", 412.080, 107.167], ["M9", 430.080, 173.833], ["M9", 430.080, 180.500], ["M9", 430.080, 187.167], ["M9", 424.080, 173.833], ["M9", 424.080, 180.500], ["M9", 424.080, 187.167], ["M9", 418.080, 173.833], ["M9", 418.080, 180.500], ["M9", 418.080, 187.167], ["M9", 412.080, 173.833], ["M9", 412.080, 180.500], ["M9", 412.080, 187.167]]
sources.VSS = [["M9", 25.080, 53.833], ["M9", 25.080, 60.500], ["M9", 25.080, 67.167], ["M9", 19.080, 53.833], ["M9", 19.080, 60.500], ["M9", 19.080, 67.167], ["M9", 13.080, 53.833], ["M9", 13.080, 60.500], ["M9", 13.080, 67.167], ["M9", 25.080, 133.833], ["M9", 25.080, 140.500], ["M9", 25.080, 147.167], ["M9", 19.080, 133.833], ["M9", 19.080, 140.500], ["M9", 19.080, 147.167], ["M9", 13.080, 133.833], ["M9", 13.080, 140.500], ["M9", 13.080, 147.167], ["M9", 67.080, 13.833], ["M9", 67.080, 20.500], ["M9", 67.080, 27.167], ["M9", 61.080, 13.833], ["M9", 61.080, 20.500], ["M9", 61.080, 27.167], ["M9", 55.080, 13.833], ["M9", 55.080, 20.500], ["M9", 55.080, 27.167], ["M9", 67.080, 93.833], ["M9", 67.080, 100.500], ["M9", 67.080, 107.167], ["M9", 61.080, 93.833], ["M9", 61.080, 100.500], ["M9", 61.080, 107.167], ["M9", 55.080, 93.833], ["M9", 55.080, 100.500], ["M9", 55.080, 107.167], ["M9", 67.080, 173.833], ["M9", 67.080, 180.500], ["M9", 67.080, 187.167], ["M9", 61.080, 173.833], ["M9", 61.080, 180.500], ["M9", 61.080, 187.167], ["M9", 55.080, 173.833], ["M9", 55.080, 180.500], ["M9", 55.080, 187.167], ["M9", 109.080, 53.833], ["M9", 109.080, 60.500], ["M9", 109.080, 67.167], ["M9", 103.080, 53.833], ["M9", 103.080, 60.500], ["M9", 103.080, 67.167], ["M9", 97.080, 53.833], ["M9", 97.080, 60.500], ["M9", 97.080, 67.167], ["M9", 91.080, 53.833], ["M9", 91.080, 60.500], ["M9", 91.080, 67.167], ["M9", 109.080, 133.833], ["M9", 109.080, 140.500], ["M9", 109.080, 147.167], ["M9", 103.080, 133.833], ["M9", 103.080, 140.500], ["M9", 103.080, 147.167], ["M9", 97.080, 133.833], ["M9", 97.080, 140.500], ["M9", 97.080, 147.167], ["M9", 91.080, 133.833], ["M9", 91.080, 140.500], ["M9", 91.080, 147.167], ["M9", 145.080, 13.833], ["M9", 145.080, 20.500], ["M9", 145.080, 27.167], ["M9", 139.080, 13.833], ["M9", 139.080, 20.500], ["M9", 139.080, 27.167], ["M9", 133.080, 13.833], ["M9", 133.080, 20.500], ["M9", 133.080, 27.167], ["M9", 145.080, 93.833], ["M9", 145.080, 100.500], ["M9", 145.080, 107.167], ["M9", 139.080, 93.833], ["M9", 139.080, 100.500], ["M9", 139.080, 107.167], ["M9", 133.080, 93.833], ["M9", 133.080, 100.500], ["M9", 133.080, 107.167], ["M9", 145.080, 173.833], ["M9", 145.080, 180.500], ["M9", 145.080, 187.167], ["M9", 139.080, 173.833], ["M9", 139.080, 180.500], ["M9", 139.080, 187.167], ["M9", 133.080, 173.833], ["M9", 133.080, 180.500], ["M9", 133.080, 187.167], ["M9", 187.080, 53.833], ["M9", 187.080, 60.500], ["M9", 187.080, 67.167], ["M9", 181.080, 53.833], ["M9", 181.080, 60.500], ["M9", 181.080, 67.167], ["M9", 175.080, 53.833], ["M9", 175.080, 60.500], ["M9", 175.080, 67.167], ["M9", 187.080, 133.833], ["M9", 187.080, 140.500], ["M9", 187.080, 147.167], ["M9", 181.080, 133.833], ["M9", 181.080, 140.500], ["M9", 181.080, 147.167], ["M9", 175.080, 133.833], ["M9", 175.080, 140.500], ["M9", 175.080, 147.167], ["M9", 229.080, 13.833], ["M9", 229.080, 20.500], ["M9", 229.080, 27.167], ["M9", 223.080, 13.833], ["M9", 223.080, 20.500], ["M9", 223.080, 27.167], ["M9", 217.080, 13.833], ["M9", 217.080, 20.500], ["M9", 217.080, 27.167], ["M9", 211.080, 13.833], ["M9", 211.080, 20.500], ["M9", 211.080, 27.167], ["M9", 229.080, 93.833], ["M9", 229.080, 100.500], ["M9", 229.080, 107.167], ["M9", 223.080, 93.833], ["M9", 223.080, 100.500], ["M9", 223.080, 107.167], ["M9", 217.080, 93.833], ["M9", 217.080, 100.500], ["M9", 217.080, 107.167], ["M9", 211.080, 93.833], ["M9", 211.080, 100.500], ["M9", 211.080, 107.167], ["M9", 229.080, 173.833], ["M9", 229.080, 180.500], ["M9", 229.080, 187.167], ["M9", 223.080, 173.833], ["M9", 223.080, 180.500], ["M9", 223.080, 187.167], ["M9", 217.080, 173.833], ["M9", 217.080, 180.500], ["M9", 217.080, 187.167], ["M9", 211.080, 173.833], ["M9", 211.080, 180.500], ["M9", 211.080, 187.167], ["M9", 265.080, 53.833], ["M9", 265.080, 60.500], ["M9", 265.080, 67.167], ["M9", 259.080, 53.833], ["M9", 259.080, 60.500], ["M9", 259.080, 67.167], ["M9", 253.080, 53.833], ["M9", 253.080, 60.500], ["M9", 253.080, 67.167], ["M9", 265.080, 133.833], ["M9", 265.080, 140.500], ["M9", 265.080, 147.167], ["M9", 259.080, 133.833], ["M9", 259.080, 140.500], ["M9", 259.080, 147.167], ["M9", 253.080, 133.833], ["M9", 253.080, 140.500], ["M9", 253.080, 147.167], ["M9", 307.080, 13.833], ["M9", 307.080, 20.500], ["M9", 307.080, 27.167], ["M9", 301.080, 13.833], ["M9", 301.080, 20.500], ["M9", 301.080, 27.167], ["M9", 295.080, 13.833], ["M9", 295.080, 20.500], ["M9", 295.080, 27.167], ["M9", 307.080, 93.833], ["M9", 307.080, 100.500], ["M9", 307.080, 107.167], ["M9", 301.080, 93.833], ["M9", 301.080, 100.500], ["M9", 301.080, 107.167], ["M9", 295.080, 93.833], ["M9", 295.080, 100.500], ["M9", 295.080, 107.167], ["M9", 307.080, 173.833], ["M9", 307.080, 180.500], ["M9", 307.080, 187.167], ["M9", 301.080, 173.833], ["M9", 301.080, 180.500], ["M9", 301.080, 187.167], ["M9", 295.080, 173.833], ["M9", 295.080, 180.500], ["M9", 295.080, 187.167], ["M9", 349.080, 53.833], ["M9", 349.080, 60.500], ["M9", 349.080, 67.167], ["M9", 343.080, 53.833], ["M9", 343.080, 60.500], ["M9", 343.080, 67.167], ["M9", 337.080, 53.833], ["M9", 337.080, 60.500], ["M9", 337.080, 67.167], ["M9", 331.080, 53.833], ["M9", 331.080, 60.500], ["M9", 331.080, 67.167], ["M9", 349.080, 133.833], ["M9", 349.080, 140.500], ["M9", 349.080, 147.167], ["M9", 343.080, 133.833], ["M9", 343.080, 140.500], ["M9", 343.080, 147.167], ["M9", 337.080, 133.833], ["M9", 337.080, 140.500], ["M9", 337.080, 147.167], ["M9", 331.080, 133.833], ["M9", 331.080, 140.500], ["M9", 331.080, 147.167], ["M9", 385.080, 13.833], ["M9", 385.080, 20.500], ["M9", 385.080, 27.167], ["M9", 379.080, 13.833], ["M9", 379.080, 20.500], ["M9", 379.080, 27.167], ["M9", 373.080, 13.833], ["M9", 373.080, 20.500], ["M9", 373.080, 27.167], ["M9", 385.080, 93.833], ["M9", 385.080, 100.500], ["M9", 385.080, 107.167], ["M9", 379.080, 93.833], ["M9", 379.080, 100.500], ["M9", 379.080, 107.167], ["M9", 373.080, 93.833], ["M9", 373.080, 100.500], ["M9", 373.080, 107.167], ["M9", 385.080, 173.833], ["M9", 385.080, 180.500], ["M9", 385.080, 187.167], ["M9", 379.080, 173.833], ["M9", 379.080, 180.500], ["M9", 379.080, 187.167], ["M9", 373.080, 173.833], ["M9", 373.080, 180.500], ["M9", 373.080, 187.167], ["M9", 427.080, 53.833], ["M9", 427.080, 60.500], ["M9", 427.080, 67.167], ["M9", 421.080, 53.833], ["M9", 421.080, 60.500], ["M9", 421.080, 67.167], ["M9", 415.080, 53.833], ["M9", 415.080, 60.500], ["M9", 415.080, 67.167], ["M9", 427.080, 133.833], ["M9", 427.080, 140.500], ["M9", 427.080, 147.167], ["M9", 421.080, 133.833], ["M9", 421.080, 140.500], ["M9", 421.080, 147.167], ["M9", 415.080, 133.833], ["M9", 415.080, 140.500], ["M9", 415.080, 147.167]]
