1.25 GHz grade: closure rounds
==============================

Fourteen rounds after the trial at placement (run ``grade_trial_1``), each a whole build of both levels at 0.8 ns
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
            100 ps; the top's hold repair takes the insert command inputs                               skew 96.9
            45 ps early; hold pass of the ECO
8           ports driven by a reset branch keep their nets' names;           sign-off +18.2 / +11.9     sign-off +21.8 / +10.3;
            synthesis part of the grade's build; rebuilt from empty at 8                                skew 88.5
            threads
9           the top's scan outputs take 100 ps of output delay in            as round 8                 the swap stopped
            function mode, since sign-off wants a budget above zero
10          10 ps instead                                                    as round 8                 sign-off +21.7 / +12.5
11          the nine registers of review row E3 behind scan multiplexers;    sign-off +14.0 / +12.3     ECO view +21.1 / +16.0
            chains walked again by clock gate and leaf after the tree
12          the request registers behind a later clock (one buffer per       sign-off +24.3 / +12.4     ECO view +21.0 / +9.1;
            leaf after the tree); the partition's registers keep their                                  skew 101.8
            flavour through the swap
13          instead of round 12: the grant round trip split 120 / 170 ps     sign-off +22.3 / +12.7     sign-off +21.7 / +16.5;
            (``bkq_`` outputs 655 ps, ``bkq_grant`` 605 ps)                                             skew 100.2
14          the four partition pins of the top's trunk padded alike          as round 13                skew 87.7
15          the grant's minimum input delay 55 ps in both modes              as round 13                as round 14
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

Round 12. Round 11's partition missed the guard on the grant input into the request registers, whose cells were
all SLVT already, and the setup ECO had nothing left to raise. The tree had put these registers 17 ps before
the partition's mean core_clk arrival (37 ps as timed at SS, with the late derate on the reference register
and the early one on them), from which the budgets of both the grant (input) and the request
outputs count, so the outputs they launch had +50 ps at sign-off while the grant had +14.0 ps::

    Startpoint: bkq_grant (input port clocked by core_clk)
    Endpoint: u_request.bkq_valid_q$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by core_clk)
      0.2165 ^ u_miss.g_entry[0].u_entry.bucket_b_q[1]$_DFFE_PP_/CLK     (reference register, mean arrival)
      0.6150   0.8315 v input external delay
      0.9794 ^ u_request.bkq_valid_q$_SDFFE_PP0P_/CLK                    (capture, 37 ps earlier as timed)
                                        0.0140   slack (MET)

A later clock for the 33 request registers was tried first: after the tree, one buffer in front of their clock
pins on each leaf that clocks four or more of them, the others joining the nearest such buffer. On placement
estimates the fastest buffer delayed them by 17 to 25 ps. The swap then stopped 0.4 ps under the request
outputs' slack before it, which had become the level's worst, with no cell left to raise; RVT registers had
moved the register nearest the mean arrival, as in release 1.2, so the partition's registers kept their
flavour. Sign-off then read +24.3 ps of setup and +12.4 ps of hold in the partition, but the delayed
registers were now the partition's latest sinks: its internal spread rose from 19.7 to 31.5 ps and the whole
core domain read 101.8 ps of derated skew against the limit of 100. The change was taken out.

Round 13. The same slack was moved by the budgets instead: the grant round trip is split 120 ps for the
request outputs, 170 ps for the grant and 485 ps for the top (``bkq_`` outputs 655 ps, ``bkq_grant`` 605 ps),
where release 1.1 used about 105 and 157 ps of its shares. The top's own round trip, timed through the
partition's views and flat, does not depend on the split. Sign-off of the partition alone read +22.3 ps of
setup on the grant and +12.7 ps of hold; the top +21.7 ps and +16.5 ps. The clock report still failed, at
100.2 ps: partition 2's clock pin came 14.1 ps before the other three, as it had in round 11 (15.0 ps), and
its earliest registers set the domain's least arrival::

    tap u_chan0/core_clk   195.8      tap u_chan2/core_clk   181.1
    tap u_chan1/core_clk   195.3      tap u_chan3/core_clk   196.2
    core_clk whole domain  362.6 .. 406.3 nominal, 326.4 .. 426.6 derated, 100.2 ps   FAIL (limits 595 / 100)

Round 14. The trunk padded each partition pin on its own towards the partitions' target, on global routes,
and partition 2 took one pad where the others took two; routed, its branch came out earlier. The four
branches are drawn alike (each pin at the same offset in its partition, the branch buffers mirrored about the
east and west buffers), so they now take the same pads, chosen on the four pins' mean arrival
(``grade/flow/trunk.tcl``). Routed, the four pins read 195.7 to 197.2 ps and the whole domain 87.7 ps of
derated skew. Flat timing passed in both modes at SS and FF (core_clk setup +21.0 ps at SS), and the reset
windows at SS were at most 0.371, 0.519 and 0.514 ns (port, core, fab). The boundary budgets showed the
grant arriving at the partitions 72.2 ps after their mean arrival at FF, 2.2 ps over its 70 ps minimum input
delay, where the specification asks for 5 ps.

Round 15. The grant's minimum input delay is set by the rule of the others, its earliest arrival less 15 ps
rounded down to 5 ps: 55 ps, in function and shift mode. The grant's hold into the request registers had
+33 ps at FF in round 11, so no hold padding follows; the partition's layout came out the same as round 13's.

