Partition clock tree, first build
=================================

The tree was built on the placed partition (``08_detail_place``) with the skew bounded at 30 ps, the slew at
register pins aimed at 55 ps at SS, clusters of up to 24 sinks and LVT buffers (BUFx4 to BUFx12f, BUFx16f at the
root). Clock wires were estimated with M5's resistance, since the platform's clock estimate (about 51 ohm/um)
is for a thinner layer than the M4 and M5 that the tree is routed on.

The tree builder's own estimate at SS:

========= ====== ============ ====== =============== ========== ========
clock     sinks  leaf buffers levels latency (ps)    skew (ps)  wire (um)
========= ====== ============ ====== =============== ========== ========
core_clk  5085   267          6 to 8 224.6 to 238.7  14.1       9595
port_clk  353    15           4      129.2 to 130.7  1.6        556
========= ====== ============ ====== =============== ========== ========

The largest slew at a register clock pin was 55.0 ps at SS (35.3 ps on port_clk).

The channel gate ``u_gate.u_icg`` stands 9.4 um north of the core_clk pin. Its gated branch and the free branch
(seed and configuration registers, FIFO read side, idle counter) were balanced together, so the whole core_clk
tree lands within the plan's 230 ps from the partition pin. No setting was changed after this run.

Timing with the tree, before any repair (SS and FF, 5% derates, placement estimates):

========= ======= ============ ==========
scene     check   worst (ps)   TNS (ps)
========= ======= ============ ==========
func_ss   setup   +2.9         0
func_ss   hold    -63.7        -10252.7
func_ff   hold    -44.6        -7356.5
========= ======= ============ ==========

Most hold misses are input ports. Their budgets count from the mean clock arrival, so with 0 ps of minimum input
delay a port reaching a register late on the tree misses hold by the tree's skew plus both derates (about 23 ps
each way on 230 ps at SS). Hold repair was left to the next stage.
