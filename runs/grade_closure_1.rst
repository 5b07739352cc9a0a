1.25 GHz grade: closure rounds
==============================

Ten rounds after the trial at placement (run ``grade_trial_1``), each a whole build of both levels at 0.8 ns
(``make grade grade-paths PATH_STAGE=final``, 8 threads, 10 to 12 minutes). Figures are worst core-clock
setup at SS and hold at FF. "Flow" is the flow's own final report on the router's extraction; "swap" is the
threshold swap's and setup ECO's timing, which takes the worse of the hand-off's extraction (as sign-off
extracts) and the router's; "sign-off" is ``signoff run --only slack`` on the layout.

=========== ================================================================ ========================== ==========================
round       what changed                                                     partition                  top
=========== ================================================================ ========================== ==========================
trial       release 1.0's settings at 0.8 ns                                 flow +3.2 / +9.4           flow -55.2 (scan chain
                                                                                                        ends), +7.3 elsewhere
2           setup repair at placement; scan outputs a whole cycle in         flow -7.4 / +9.7           flow +42.5 / +10.1
            function mode; grant split 115 / 160 / 500 ps; fab_rst_n's
            wire to its core synchronizer bounded apart
3           request output share back to 130 ps; registers that launch       flow +12.7 / +8.6          flow -49.1 / +9.6
            the worst port paths may take SLVT; threshold swap before
            the final stage (guard 21 / 8 ps)
4           setup repair margin 25 ps, hold padding down to 20 ps of         flow +21.0 / +8.5;         flow +9.3 / +9.3
            setup; setup repair pays up to 20% of area for 1% of period       sign-off +21.1 / +8.3
5           setup ECO by flavour after the swap; hold margin 13 ps           flow +20.2 / +12.7         flow +21.0 / +10.6;
                                                                                                        swap hold -1.7
6           top hold margin 22 ps                                            as round 5                 sign-off +21.8 /
                                                                                                        -26.3; skew 113.9
7           planned reset assertion trees; partition reset wires at          sign-off +20.1 / +11.6     sign-off +21.4 / +11.2;
            100 ps; the top's hold repair takes the insert command inputs                              skew 96.9
            45 ps early; hold pass of the ECO
8           ports driven by a reset branch keep their nets' names;           sign-off +18.2 / +11.9     sign-off +21.8 / +10.3;
            synthesis part of the grade's build; rebuilt from empty at 8                                skew 88.5
            threads
9           the top's scan outputs take 100 ps of output delay in            as round 8                 the swap stopped
            function mode, since sign-off wants a budget above zero
10          10 ps instead                                                    as round 8                 sign-off +21.7 / +12.5
11          the nine registers of review row E3 behind scan multiplexers;    sign-off +14.0 / +12.3     ECO view +21.1 / +16.0
            chains walked again by clock gate and leaf after the tree
=========== ================================================================ ========================== ==========================

Round 2. The partition missed by 7.4 ps on its request outputs under a 115 ps share: the request registers
hang on the regional gate's branch, about 30 ps after the partition's mean arrival, from which the output
budgets count. The share went back to 130 ps in round 3, and the registers that launch the worst port paths
may now take the SLVT cell of their footprint after setup repair (``grade/flow/port_registers.tcl``), which
took 30 of them in round 4.

Round 3. At global route the top's repair of slew and load buffered 10,448 nets, most over the partitions,
and the worst setup fell from -27 to -238 ps; setup repair, which spends little on a miss of over 4% of the
period, brought it back to -98.7 ps only::

    [INFO RSZ-0038] Inserted 10448 buffers in 9586 nets.
    0 | ... | -238.088 | -168634.6 | 1554 | u_xbar.bank\[3\].u_bank.fill_id\[4\]\[2\]$_DFFE_PP_/D
    final | ... | -98.671 | -21219.0 | 304 | u_xbar.bank\[3\].u_bank.fill_tag\[6\]\[3\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

From round 4 setup repair pays more for speed (grade hooks in tools/) and keeps 25 ps, so that the swap's
guard of 21 ps can stand; the same step then ended at +7.3 ps before the swap.

Round 4. Two top endpoints stayed under the guard, both from bank 2's tag SRAM output into the way-1 enable
and the tag write data, whose cells were mostly SLVT already. From round 5 a setup ECO after the swap raises
the cells of such paths one flavour at a time (``grade/setup_eco.tcl``): 25 cells in the top and 27 in the
partition in round 7.

Rounds 5 and 6. The hand-off's extraction, which sign-off shares, read hold up to 43 ps shorter than the
router's on the insert commands' inputs. Sign-off takes their budgets from a bank-array register at 226.8 ps
at FF, and the insert engine's registers on the free branch of the trunk come at 278.1 ps::

    Startpoint: ins_cmd_dst[2] (input port clocked by core_clk)
    Endpoint: u_insert.cmd_dst_q[2]$_DFFE_PP_
    ...  0.2268 ^ u_xbar.bank[1].u_bank.rsp_data[69]$_DFF_P_/CLK
    ...  0.2781 ^ u_insert.cmd_dst_q[2]$_DFFE_PP_/CLK
                                        -0.0263   slack (VIOLATED)

Raising the top's hold margin from 13 to 22 ps did not reach them. In round 7 the top's hold repair takes the
insert command inputs 45 ps earlier than their constraints, in its own session only (``INPUT_HOLD_MARGIN``);
sign-off then reads +11.2 ps. In round 6 the clock report also failed: the bank array's leaves under the
SRAM clock buffers of banks 2 and 3 came up to 478 ps derated, 113.9 ps of skew against the limit of 100; in
round 7 the whole domain reads 96.9 ps.

Round 7. The reset assertion trees (``grade/flow/reset_tree.tcl``) give each reset pin a branch of BUFx12f
about 75 um apart to the clears that drive outputs, kept apart from the synchronizers' other loads and held
through repair. The windows at SS (``make grade-checks GRADE_CHECKS=reset-assertion``) are 0.341 ns from a port
reset, 0.517 ns from ``core_rst_n`` and 0.481 ns from ``fab_rst_n``, against 0.8, 0.8 and 1.0 ns; release 1.2
read 0.612, 1.033 and 0.528 ns measured the same way.

Round 7's partition passed the whole sign-off with ``--record`` (27 checks). The top's whole run failed
structure, equivalence and the RTL check: where a reset branch drives an output port, the port had moved to the
branch's new net, while the old net, which kept the port's name, fed the branch. Sign-off reads the layout
flat and takes a net of a port's name for the port, so it saw loops and fighting drivers at ``req0_ready`` to
``req3_ready``, ``axi_awvalid`` and ``axi_wvalid``::

    fail loop: 5 combinational loops not listed under [[allow]] what = "loop": (_23744_), (reset_branch_port_rst_n0_2_0), ...
    fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": axi_awvalid, ...

Round 8. The port's net takes the port's name again (``reset_port_net_names``). The round also found that
the grade's build took the netlists as they stood when only the constraints changed, so synthesis is now part
of ``make grade``; both levels were built again from an empty layout folder at 8 threads. Sign-off then passed
both levels whole (run ``grade_signoff_1``): partition setup +18.2 ps and hold +11.9 ps, top +21.8 and +10.3 ps.
The setup ECO left the partition at +18.2 ps, under its 21 ps guard but over the +16 ps that the guard
protects: its 8 raised cells had no faster flavour left on the remaining paths. Reset windows at SS are at most
0.365 ns (port), 0.546 ns (core) and 0.489 ns (fab); the whole core domain's skew is 88.5 ps derated.

Rounds 9 and 10. Round 8's top failed one item of sign-off's constraint check: the scan outputs' function-mode
output delay of 0 ps, where it wants a budget above zero. At 100 ps (round 9) the swap stopped on partition 3's
chain end to ``scan_out[12]``, 0.4 ps short of its slack before the swap with every cell back at its flavour::

    vt swap: setup round 1.20: 1 endpoints under target (worst 10.8 ps), 0 cells up one flavour
    VT SWAP ERROR: setup round 20 found paths under target with no cell left to raise

At 10 ps, the least that sign-off takes (round 10), the top built through and sign-off reads +21.7 ps of setup
and +12.5 ps of hold. The flow's own report on the router's extraction reads +9.8 ps on bank 2's tag SRAM
read into the tag write data, which sign-off's extraction reads above +21 ps; the setup ECO, which times both
extractions, found no cell left to raise there. The partition is byte for byte round 8's.

Round 10's clock report failed by 7.1 ps: the bank array's latest registers came at 425.5 ps nominal, 107.1 ps
of derated skew over the whole domain against the limit of 100, where round 8 read 88.5 ps. Its top's whole
sign-off run was stopped after 13 groups had passed, to take the scan items into the next round.

Round 11. The scan multiplexers (``grade/flow/scan_swap.tcl``) put the nine registers of review row E3 into
their clock's chains, and the chains are walked again by clock gate and leaf once the tree is built
(``grade/flow/scan_order.tcl``, called from the partition's tree stage and from the top's trunk). In the
partition the links within one leaf went from 416 to 1,605 of chain 0's 1,694, and the scan-link hold buffers
fell from 1,357 in round 10 to 73 (``make hold-census``; release 1.2 had 1,182). At the top the 22 ps hold
margin keeps 5,068 of them; most sit on links within one leaf, where launch and capture share their clock path
and a margin of about 13 ps would serve, which was not run. The partition's grant input then read +14.0 ps at
sign-off, 2 ps under the guard. The whole domain's skew is 93.1 ps derated and every own check run on the
layout passed (run ``grade_signoff_1``).
