1.25 GHz grade: sign-off of the working build
=============================================

Both levels of the grade as ``make grade`` builds them at commit ``c808003`` (round 11 of run
``grade_closure_1``, with the scan items in), 8 threads, signed off by ``signoff run --record`` on their own
configurations ``clu_channel_1250`` and ``clu_top_1250``, which include the locked 1.25 GHz limits unchanged.
The top's ``[frozen]`` table holds its ports, pins, pin order and outline to release 1.2's final DEF. The
runs under ``--release`` and the clean ``make signoff`` were not made, so the grade is not declared::

    SIGNOFF PASS clu_channel_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clu_top_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's bench ran at 0.8 ns (+period_ns from the grade's design description) and passed all 16 runs;
its mutants scored 100%. Its worst setup is the grant input into the request registers, +14.0 ps, 2 ps under
the +16 ps guard; the partition of round 8, without the scan items, read +18.2 ps.

Figures against release 1.2
---------------------------

=================================== ======================== ========================
figure                              release 1.2              grade, this run
=================================== ======================== ========================
core_clk period                     888.8 ps                 800 ps
partition setup / hold (sign-off)   +16.9 / +8.6 ps          +14.0 / +12.3 ps
top setup / hold (sign-off)         +26.9 / +8.6 ps          +21.6 / +16.0 ps
flat timing, setup SS / hold FF     +25.3 / +8.8 ps          +17.4 / +13.2 ps
partition cells / area (sign-off)   25,874 / 4,082 um2       24,705 / 4,053 um2
top cell area (sign-off)            6,745 um2                6,603 um2 (51,790 placed)
partition power at TT (sign-off)    7.48 mW                  7.88 mW
partition leakage at TT (sign-off)  0.0210 mW                0.0120 mW
leakage, whole block at SS          1,266 uW                 869 uW (estimate from Liberty)
SLVT share, partition / top         0.31% / 2.21%            0.63% / 0.76%
core_clk insertion / skew           426.7 / 91.0 ps          427.4 / 93.1 ps derated
reset windows, port / core / fab    0.61 / 1.03 / 0.53 ns    0.374 / 0.527 / 0.515 ns
hold buffers, partition (scan)      1,726 (1,182)            586 (73)
hold buffers, top (scan)            8,594 (4,497)            10,193 (5,068)
idle power at SS / TT               11.98% / 9.82%           11.31% / 9.84%
top power at TT (sign-off, est.)    127.9 mW                 134.5 mW
hand-off alone, setup / hold        +26.9 / +8.6 ps          +21.6 / +16.0 ps
=================================== ======================== ========================

Release 1.2's fab reset window is given as the corrected check measures it (from the pin's own fall); its
record gave 1.24 ns with the host's input delay counted in.

Own checks of the grade on this layout (``make grade-checks-only``, 3 threads): reset assertion and its test
(every output slower than 0.3 ns fails at a 0.3 ns window), scan shift through the partition's 4 chains and the
top's 20, 0 wrong bits, with the nine multiplexed registers on their chains (one in each partition, eight in the
top), four-state reset, flat timing in both modes at SS and FF, hit latency 11 core cycles at
0.8 ns, floorplan and channel widths, boundary budgets (the grant's earliest arrival 75.7 ps against its 70 ps
minimum), SLVT share, leakage beside release 1.2 and the clock report passed. The hold census (``make
hold-census``) classes the buffers above.

Idle power at SS and TT (``idle-power``, gate-level, 0.8 ns), the static IR estimate (partition 0.54%, top
1.14% of the supply against shares of 1% and 2%) and the top timed from the hand-off alone (+21.6 / +16.0 ps,
equal to sign-off) passed too. The top's power at TT is an estimate, since it rests on the SRAMs' typical
views.

Both levels were then run again under ``--release`` on the same layout, lock and record included, against
the figures that the first runs recorded in ``runs/signoff.csv``, the partition first::

    SIGNOFF PASS clu_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

CI on a clean clone of ``b0ae03e`` (``CI_JOBS=8``, empty HOME): 26 of 26 steps, in about 15 minutes.

Not run: ``make signoff`` from a clean checkout, so the grade is not declared as release 1.3.
