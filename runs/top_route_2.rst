Top rebuilt on the new netlists, with port buffers
==================================================

The reset synchronizer's test bypass became two instantiated cells, so both levels were synthesized again
(top 26,108 cells) and the partition was routed again. The top was rebuilt from its floorplan on the new
netlist and the partition's new views, with the trunk of the previous record.

Sign-off on the previous top
----------------------------

``signoff run signoff/clu_top.toml --only timing`` on the previous routed top (the partition by its view)
passed clocks (16 of 16: tree built, clock-pin slew, port skew), constrained, sdc and exceptions, and failed
two checks::

    fail port_buffers: 369 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ...
    fail hold/func/SS: -0.081031 ns (at least 0), req2_id[8] to u_chan2/req_id[8]; 100 of 15197 endpoints miss

The flow put no buffer on the ports. The hold misses are the req inputs of the four partitions: the
partition's view asks about 87 ps of hold at its req pins, the top's constraints count the req budgets from
port_clkN at the port, because no register of that clock stands at the top, and the req ports meet the
partition pins with nothing in between, so hold repair had no net of the top's own to pad. Flat timing of the
same layout meets hold there (+5.2 ps at FF).

Fix
---

Stage 10 now puts a BUFx4 at every port that meets the top's own logic (359 ports), unless a lone buffer
already stands there, and marks it dont_touch; clock ports and the north-edge ports that meet only partition
pins are left out. repair_design runs with -case_ports, so scan_en and test_mode get buffer trees too. The req
hold misses were then padded by hold repair, since the req nets now meet a cell of the top.

The first route of this netlist left one router marker, a 160 nm trunk wire jogging onto u_chan0's core_clk
pin on M7::

    violation type: Rect Only
        srcs: net:trunk_partition0_out
        bbox = (61.9840, 127.8040) - (62.0800, 127.8510) on Layer M7

The stubs from the last trunk buffers into partition pins and gates now keep plain width. The partition's own
latency was taken again from the clock report on its new views (211 ps nominal, 222 ps late-derated).

Results
-------

======================================= ============ ============ ============
figure                                  before       first route  final
======================================= ============ ============ ============
top-alone hold, req ports, FF (ps)      -59.6        +11.6        +10.5
top-alone setup, worst clock, SS (ps)   +50.5        +71.0        +50.2
top-alone hold core_clk, FF (ps)        n/a          +9.3         +9.4
router markers                          0            1            0
core_clk skew, derated (ps)             74.4         86.0         83.4
core_clk insertion, derated (ps)        412.3        403.4        407.9
======================================= ============ ============ ============

The timing rows are the top on extracted wires with the partitions by their views: sign-off's figures for
"before" (the previous netlist), the final stage's report for the others, which before this round did not read
the SRAMs' views. The derated skew of the whole core domain rose from 74.4 to 83.4 ps on the new netlist. The bank-array
tree now comes out 21 ps earlier once routed than its global-route estimate, against 10 ps for the partitions,
so the bank array holds the domain's earliest sinks (355.7 ps nominal) and the partitions its latest
(388.5 ps). A skew bound of 15 ps in place of 20 gave the same tree.

Not fixed: the core_rst_n bound is the front end's (see the first route record), and the margin to the plan's
82 ps is gone on this netlist, while the specification's 100 ps holds with 16 ps to spare.

Stage results of the final run (SS and FF in one run, 5 % derates; estimates up to global route, then
extraction; hold at FF, where it is tightest; the last row is flat timing of top and partitions):

================ =========== ========== ========= ========= ======== ===== ==================== ======
stage            core setup  fab setup  core hold fab hold  overflow DRC   cells, area (um2)    time
================ =========== ========== ========= ========= ======== ===== ==================== ======
08 placement     +39.3       +191.9                         routable       36,845, 5,527        14 s
10 after repair  +10.8       +161.2     +10.0     +10.0                                         29 s
11 global route  +34.4       +99.8      +10.0     +10.2     0                                   38 s
final, top alone +50.2       +101.2     +9.4      +9.7               0     49,570, 6,716        9 s
final, flat      +50.2       +103.2     +8.8      +9.7                                          11 s
================ =========== ========== ========= ========= ======== ===== ==================== ======

Placement utilization 53.1 %, routed 54.4 % (taps and fill aside); 11.2 % of cells are SLVT. The tree stage
took 28 s, detailed routing 16 s, the GDS merge 73 s. Flat timing passes in both modes at SS and FF (port clocks
+10.2 ps hold at FF, the core_rst_n bound +483 ps after the reset synchronizer change). Hold repair placed
3,925 hold buffers, 1,489 of them in the bank columns beside the SRAM pins; 359 port buffers.

Sign-off on the final top (``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``, the
partition by its views): slack, clocks, placement, grid, macros and routing pass (setup +60.4 ps, hold +9.1 ps
over both modes and three corners; 667,180 um of signal wire). electrical fails on 20 ports that meet partition
pins with no buffer on either side::

    fail port_buffers: 20 ports meet logic with no buffer or pad between: port_rst_n0, port_rst_n1, port_rst_n2,
    port_rst_n3, req0_ready and 15 more

They are port_rst_n, req_ready, res_valid, res_hit and res_err of each partition. The partition's band has no
rows, so their buffers belong inside the partition. Not run here: drc, lvs, power, ir and the logic checks.
