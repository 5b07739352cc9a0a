Top clock trunk with local write-enable gates
=============================================

The write-enable clock gates on the asynchronous FIFOs' entries and on the AXI master's data registers add 12
gates on the top's core_clk free branch and 11 on fab_clk. Left to the tree builder, each gate sits at a leaf and
its registers come a gate and a small tree late. ``flow/trunk.tcl`` now takes each gate off its leaf after the
trees are built, feeds it from the net above the free branch's root (for fab_clk, from the port's net) through a
BUFx6f beside it, lists every gated net for a tree of its own, and pads each gate until its registers' mean
arrival meets the branch's leaves. On global routes the 23 groups came within 399.6 to 416.0 ps (core, aim
408.7) and 210.0 to 226.7 ps (fab, aim 218.7).

First try: the partition pins aimed 222 ps below the leaves, the partition's internal latency of the old
netlist. The rebuilt partition's own tree is shorter, 185 ps nominal from pin to registers, so in flat timing
the four channels came about 30 ps before the top's registers and the domain failed its skew limit::

    core_clk channel u_chan2             5085    319.5    332.8    341.2     21.7    285.4    358.2     72.8
    core_clk bank array registers        3423    368.0    378.8    393.4     25.4    334.5    413.1     78.6
    core_clk whole domain               25222    319.5    352.8    393.4     73.9    285.4    413.1    127.7  FAIL (limits 595 / 100)

With the aim set to 194 ps (185 ps nominal with the 5% late derate) the pins took one or two pads each and the
domain passed at 94.7 ps. The denser M8 and M9 mesh (run ``ir_drop_2``) then rebuilt the whole top, and
``make clock-report`` on that routed top reads:

======================================= ======= ============== ========== ============== ===========
region (SS, ps)                         sinks   nominal        nom. skew  derated        der. skew
======================================= ======= ============== ========== ============== ===========
partition core_clk pins                 4       201.3-208.4                185.6-218.9
bank-array and insert-engine gates      2       164.6-167.8                150.6-176.2
each channel                            5,085   378.9-407.8    21.6       339.8-428.2    80.7-81.2
bank array registers                    3,423   384.8-403.0    18.2       351.0-423.2    72.2
bank array SRAM clock pins              12      394.0-407.3    13.3       359.4-427.6    68.3
insert engine                           32      402.8-403.3    0.5        370.9-423.5    52.6
free branch, local gates included       1,415   380.7-403.3    22.6       350.0-423.5    73.5
whole core domain (595 / 100)           25,222  378.9-407.8    28.9       339.8-428.2    88.4
fab_clk (350 / 80)                      1,659   190.0-204.0    14.0       170.1-214.2    44.1
port_clk0 to port_clk3 (595 / 80)       353     151.1-179.3    27.8       133.4-188.3    54.5-54.6
======================================= ======= ============== ========== ============== ===========

Every tree meets its limits. The core domain keeps 11.6 ps of skew margin against 20.7 ps before the gates,
and its insertion is 428.2 ps against 595. The port trees inside the partition are wider than before (27.8 ps
nominal against 3.9), since their FIFO entries now sit behind eight gates of their own; they keep 25 ps of
margin. Pad buffers come in steps of 10 to 20 ps, which sets how closely the partition pins match.
