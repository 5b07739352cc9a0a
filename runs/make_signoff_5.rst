Clean make signoff of release 1.1
=================================

``make signoff`` from a clean clone of commit ``ea4de8f`` beside the locked limits, with an empty HOME,
``NUM_CORES=8``, ``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds release 1.0, applies the release 1.1 ECO to
its routed databases, runs the sign-off command on the four levels one after the other (the ECO levels with
``--release``) and the project's own checks of each release beside it. It took 99 minutes and passed every
step::

    release 1.0
    PASS  signoff-clu_channel (10 min)       SIGNOFF PASS clu_channel: 28 passed
    PASS  signoff-clu_top (35 min)           SIGNOFF PASS clu_top: 30 passed
    PASS  clock-report, scan-shift, four-state, flat-timing, hit-latency, slvt-share
    PASS  idle-power (47 min)                idle_power_pct 15.24 (limit 18 %)
    PASS  floorplan, handoff-timing, handoff-timing-test
    release 1.1
    PASS  eco (0 min)
    PASS  signoff-clu_channel_eco (10 min)   SIGNOFF PASS clu_channel_eco: 29 passed
    PASS  signoff-clu_top_eco (32 min)       SIGNOFF PASS clu_top_eco: 31 passed
    PASS  eco-clock-report, eco-scan-shift, eco-four-state, eco-flat-timing
    PASS  eco-reset-assertion, eco-reset-assertion-test, eco-hit-latency, eco-slvt-share
    PASS  eco-idle-power (48 min)            idle_power_pct 15.27 (limit 18 %)
    PASS  eco-floorplan, eco-handoff-timing, eco-handoff-timing-test
    failed steps: none
    signoff: 27 passed, 0 failed

The ECO levels' runs include ``lock``, ``levels`` (the top reads the ECO partition's passing run), ``goals`` (the
locked outline and the ECO's own size targets), ``frozen`` and ``record`` against runs/signoff.csv. The final DEFs
of all four levels are byte for byte those of the working build (partition ``a7dd8cda``, top ``8d703248``, ECO
partition ``a6c5892c``, ECO top ``3ec8a8e6``, first digits of their SHA-256). The ECO floorplan step first checks
the 1.0 final layout to take its utilization, which fails the plan's placement target (61.1% against 58 +- 1,
since the final layout holds the tree and repair cells) and is printed; the ECO layout is then held to it
within half a point and passes.

========================================= ====================== ======================
figure                                    release 1.0            release 1.1
========================================= ====================== ======================
setup at SS, partition / top (sign-off)   +17.0 / +56.3 ps       +16.9 / +50.0 ps
hold at FF, partition / top (sign-off)    +8.9 / +7.3 ps         +8.9 / +7.3 ps
flat timing core_clk, setup SS / hold FF  +39.1 / +9.1 ps        +37.4 / +9.1 ps
hand-off alone, setup SS / hold FF        +56.3 / +7.3 ps        +50.1 / +7.3 ps
reset windows, port / core / fab          (registers clear at    0.61 / 1.04 / 1.24 ns
                                          the next edge)
idle power                                15.24%                 15.27%
SLVT share, partition / top               2.58% / 10.22%         2.57% / 10.22%
power at TT (estimate)                    128.34 mW              128.64 mW
scan flops                                28,255                 28,243
mutants caught, all / control, top        30 of 30, 18 of 20     30 of 30, 18 of 20
========================================= ====================== ======================

Surviving mutants: release 1.0 partition 15 (its proof ended at the command's CPU limit) and 106, top 97 and
109; release 1.1 partition 106, top 97 and 109. The top's release 1.1 setup path is the release of ``fab_rst_n``
into the core side's reset synchronizer under the fab-to-core bound.

Not run in this step: CI (run separately on ``1b3a17d`` and after), the Murphi models (``make model``).
