Make signoff from a clean checkout of the stage-stamp fix
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a fresh clone of commit ``04b4b97``, with an empty build folder
and an empty HOME. It took 85 minutes and passed every step::

    PASS  signoff-clu_channel
    PASS  signoff-clu_top
    PASS  clock-report
    PASS  scan-shift
    PASS  four-state
    PASS  flat-timing
    PASS  hit-latency
    PASS  slvt-share
    PASS  idle-power
    PASS  floorplan
    failed steps: none
    signoff: 10 passed, 0 failed

    SIGNOFF PASS clu_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The hand-off timing was not yet a step of ``make signoff``; run on this layout afterwards, it first stopped on a
warning (run ``handoff_timing_2``), and the release commit ``ffae533`` mends and adds it (run
``make_signoff_4``). The clone has no locked limits to compare, so lock was not applicable in it. Both levels passed lock, and every
other check, in their ``--release`` runs in the working tree on the same layout (runs ``channel_release_1``
and ``top_release_1``).

A new top layout
----------------

The partition came out byte for byte as the layout of ``aed640e`` (same final DEF checksum), but the top did
not. The first clean build, of ``5ef073f``, placed the top differently from the working build that
``top_signoff_6`` had judged. The cause was a gap in the stage stamps: the top's placement and repair stages
time the partitions by their views, yet only the floorplan's stamp held those views, and the floorplan database
does not change with them. When ``aed640e`` rebuilt the partition, the working build therefore redid the top's
floorplan, found it equal, and kept a placement made on the views of ``88942f9``, while the tree and route
stages, whose stamps do hold the views, ran again on top of it. ``04b4b97`` puts the partition's LEF and Liberty
views into every top stage's stamp. The working build, remade with it, gave the clean build's top DEF exactly,
and three builds (the two clean clones and the working tree) agree at 8 threads.

Figures of the release layout
-----------------------------

======================================== ======================== ========================
figure                                   top_signoff_6 (stale)    make_signoff_3
======================================== ======================== ========================
top setup at SS / hold at FF (sign-off)  +69.1 ps / +8.5 ps       +56.3 ps / +7.3 ps
partition setup / hold (sign-off)        +17.0 ps / +8.9 ps       +17.0 ps / +8.9 ps
flat timing, core_clk setup SS / hold FF +46.8 ps / +7.7 ps       +39.1 ps / +9.1 ps
core_clk insertion / skew, derated       430.9 ps / 95.6 ps       426.7 ps / 91.2 ps
fab_clk insertion / skew, derated        213.7 ps / 43.6 ps       216.9 ps / 45.3 ps
port_clk insertion / skew, derated       187.1 ps / 53.7 ps       187.1 ps / 53.7 ps
top cell area                            6,723.4 um2              6,738.3 um2
power at TT, sign-off workload           128.21 mW                128.34 mW
static IR drop at the top, VDD / VSS     0.97% / 0.99%            0.97% / 1.28%
idle power, SS                           15.18% (7.94 / 52.31 mW) 15.24% (7.98 / 52.39 mW)
SLVT share, partition / top              2.6% / 9.9%              2.58% / 10.22%
starting utilization, partition / top    58.1% / 52.7%            58.1% / 52.7%
hit latency                              11 core cycles           11 core cycles
scan shift                               20 chains                20 chains
======================================== ======================== ========================

The top's worst setup moved from +69.1 to +56.3 ps and the worst hold from +8.5 to +7.3 ps, both still with
margin. Its IR drop on VSS rose to 1.28% (8.96 mV, at a clock buffer in the south-west band), within the 2%
share, so the two levels use 1.49% of the 3% budget. Power, IR and every path through an SRAM rest on the
SRAMs' typical-only views and are estimates.

Mutants: partition 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20. The partition's mutant 15 (entry 31's
``state_b_q[1]`` stuck at 1 in the response select) was proved equivalent in run ``channel_signoff_11``; in this
run, as in CI's, its proof ended at the sign-off command's CPU limit with an empty log, so it counts as a
survivor. The check passes either way.

The record check compared the top against runs/signoff.csv, which still holds the figures of
``top_signoff_6``; every figure lies within 2%.
