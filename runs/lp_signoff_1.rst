Release 1.2 levels, sign-off and own checks
===========================================

The swap of run ``lp_swap_1``, round 6, in the working build of the release 1.2 scripts: ``make lp`` (partition
18,183 cells swapped, top 44,523), then ``signoff run --record`` on ``clu_channel_lp`` and ``clu_top_lp``, one
after the other with 8 threads, and the project's own checks on the swapped levels beside them
(``make lp-checks``, 2 and 3 threads). Both levels SIGNOFF PASS, 28 and 30 checks, and every own check passes.
The final DEFs are byte for byte those of a second build in another folder.

Sign-off
--------

::

    SIGNOFF PASS clu_channel_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clu_top_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passes with ports, pins, pin order, outline, placement, clock tree, logic and every routing and via
layer kept against release 1.1's final DEF; ``goals`` with no cell added, removed or moved, no net rerouted, and
18,183 and 44,523 cells resized, the swap's own counts. ``equiv`` proves each final netlist against release
1.1's routed netlist.

=================================== ================== ================== ================== ==================
figure                              partition 1.1      partition 1.2      top 1.1            top 1.2
=================================== ================== ================== ================== ==================
setup SS / TT / FF (ps)             +16.9 / +60.6 /    +16.9 / +60.7 /    +50.0 / +149.3 /   +26.9 / +155.7 /
                                    +82.5              +82.5              +202.3             +206.0
hold FF (ps)                        +8.9               +8.6               +7.3               +8.6
leakage at TT (mW)                  0.0454             0.0210             1.713              1.587
standard-cell leakage at TT (uW)    45.4               21.0 (-53.8%)      166.1              40.3 (-75.7%)
power at TT, sign-off workload      7.55 mW            7.48 mW            128.6 mW           127.9 mW
=================================== ================== ================== ================== ==================

The top's leakage holds the SRAMs' 1.547 mW of Liberty leakage, which the swap does not touch; its goal was
1.6467 mW. The top's worst setup path is the AXI read-data register into the crossbar's hold tag, launched
through the AXI read-data gate and captured through the array gate.

Own checks
----------

=================================== ====================================== ======================================
check                               release 1.1                            release 1.2
=================================== ====================================== ======================================
flat timing, core_clk SS / FF       +37.4 / +9.1 ps                        +25.3 / +8.8 ps
reset windows, port / core / fab    0.613 / 1.036 / 1.239 ns               0.613 / 1.035 / 1.238 ns
core_clk insertion, skew (derated)  426.7 ps, 91.0 ps                      426.7 ps, 91.0 ps
fab_clk insertion, skew (derated)   216.9 ps, 45.3 ps                      216.7 ps, 45.4 ps
idle power at SS / TT               15.27% / 10.10%                        11.98% / 9.82%
whole-block leakage SS, estimate    3,233 uW                               1,266 uW (-60.8%)
whole-block leakage TT, estimate    389.1 uW                               132.9 uW (-65.8%)
SLVT share, partition / top         2.57% / 10.22%                         0.31% / 2.21%
hand-off timed alone, SS / FF       +50.1 / +7.3 ps                        +26.9 / +8.6 ps
=================================== ====================================== ======================================

Also passing: scan shift through all 20 chains, the four-state reset check, hit latency (11 core cycles), the
floorplan check against release 1.1's final layout, the footprint check (118 pairs in the partition, 185 in the
top, each the same cell in another flavour) and the refusals of the footprint, leakage, reset-assertion and
hand-off timing checks on their bad inputs. The release 1.1 idle figure at TT is from a run of the new TT step on
the release 1.1 levels; at SS it equals that of run ``make_signoff_5``.

Idle power falls less than leakage, since at SS leakage was 42% of the idle figure: it is 22% now. The whole
block's leakage is our estimate from the kit's Liberty (``make leakage-check``), at the mean of each cell's
state-dependent values; at TT it reads 11 to 13% above the timer's figures for release 1.1.

Cells by flavour
----------------

The swap's moves of the cells it could change (clock network, the partition's registers and the reset
assertion paths aside), from ``reports/vt_swap.txt`` of each level:

=================== =========== =========== =========== =========== ===========
level               L to R      SL to R     SL to L     L kept      SL kept
=================== =========== =========== =========== =========== ===========
partition           17,597      383         203         1,782       79
top                 40,316      2,932       1,275       5,738       947
=================== =========== =========== =========== =========== ===========

Every cell left in LVT or SLVT was raised back by a path under its target: in the partition 2,030 cells for
paths to registers and 33 for the port budgets, in the top 5,322 path cells and 1,658 capturing registers for
their setup time (``reports/vt_swap_cells.tsv`` gives each cell's reason).

Standard-cell leakage at SS by flavour, our estimate (``make leakage-check``, uW):

=================== ============ ============ ============ ============
                    RVT          LVT          SLVT         total
=================== ============ ============ ============ ============
partition, 1.1      0            383.9        64.0         448.0
partition, 1.2      31.4         178.7        5.7          215.8
top's own, 1.1      0            815.0        626.4        1,441.5
top's own, 1.2      106.4        166.3        130.3        402.9
whole block, 1.1    0            2,350.7      882.6        3,233.3
whole block, 1.2    231.9        881.2        152.9        1,266.1
=================== ============ ============ ============ ============

The partition's LVT leakage after the swap is mostly its registers, which keep their flavour.

Slack at SS
-----------

Endpoints by setup slack at SS in the swap's own timing, each endpoint at the worse of the two extractions:

=========== ============== ============== ============== ==============
slack (ps)  partition 1.1  partition 1.2  top 1.1        top 1.2
=========== ============== ============== ============== ==============
10 .. 20    19             19             0              0
20 .. 30    28             66             0              53
30 .. 50    14             693            9              641
50 .. 75    2              954            37             971
75 .. 100   14             358            49             706
100 .. 150  181            972            1,113          917
150 .. 200  1,356          574            1,172          623
200 .. 300  2,056          341            1,828          1,275
300 .. 500  573            1,092          1,968          1,887
>= 500      6,819          5,993          9,525          8,628
=========== ============== ============== ============== ==============

The partition's 19 endpoints under 20 ps are its port budgets of release 1.1, kept as they were; its worst
sign-off path is still the grant input into the bucket registers (+16.9 ps). The top's worst sign-off path is
``u_axi.hb_q[136]`` to ``u_xbar.hold_tag[1]`` (+26.9 ps). The worst hold at FF is a scan link at both levels,
inside the AXI master's fetch slots at the top and inside the request stage's bucket registers in the partition
(+8.6 ps each).
