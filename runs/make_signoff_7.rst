Clean make signoff of release 1.3
=================================

``make signoff`` from a clean clone of commit ``87cf984`` beside the locked files, with an empty HOME,
``NUM_CORES=8``, ``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds release 1.0, applies the release 1.1 ECO
to its routed databases and the release 1.2 swap to those, builds the 1.25 GHz grade from release 1.1's RTL
with the grade's constraints, holds the final DEF and GDS of releases 1.0 to 1.2 to their digests in
``runs/releases.csv``, runs ``signoff run --release`` on both grade levels one after the other, and the
project's own checks of the grade beside them. It took 54.5 minutes (about 20 for the build of all four
releases, 8 for the partition's sign-off, 27 for the top's, and the gate-level idle power, 30 minutes, beside
them) and passed every step::

    releases 1.0 to 1.2
    PASS  eco (0 min)
    PASS  lp (0 min)
    PASS  release-digests (0 min)              12 files equal their release records
    release 1.3
    PASS  grade (0 min)
    PASS  signoff-clu_channel_1250 (8 min)     SIGNOFF PASS clu_channel_1250: 28 passed
    PASS  signoff-clu_top_1250 (27 min)        SIGNOFF PASS clu_top_1250: 31 passed
    PASS  grade-clock-report, grade-scan-shift, grade-four-state, grade-flat-timing, grade-reset-assertion
    PASS  grade-reset-assertion-test, grade-hit-latency, grade-slvt-share, grade-floorplan
    PASS  grade-boundary-budgets, grade-hold-census, grade-hold-census-test, grade-leakage
    PASS  grade-ir-estimate, grade-handoff-timing (1 min), grade-handoff-timing-test
    PASS  grade-idle-power (30 min)            idle_power_pct 11.27 (limit 18 %)
    PASS  grade-idle-power-tt (0 min)          idle_power_pct 9.65 (limit 18 %)
    failed steps: none
    signoff: 24 passed, 0 failed

Both sign-off runs include ``lock`` (the project's copies of the locked 1.25 GHz limits against the lock),
``levels`` (the top reads the partition's passing run of this build), ``goals``, ``frozen`` (the top's ports,
pins, pin order and outline against release 1.2's final DEF) and ``record`` against ``runs/signoff.csv``, which
the working build's runs of commit ``cb4b1d7`` wrote (run ``grade_signoff_2``)::

    SIGNOFF PASS clu_channel_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_top_1250: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs and GDS of the grade are byte for byte those of the working build: partition ``929453d6`` and
``5ec94ac7``, top ``292911e4`` and ``6fa509bc`` (first digits of their SHA-256, in full in
``runs/releases.csv``), and every figure equals that of run ``grade_signoff_2``:

================================== ======================= =======================
figure                             release 1.2             release 1.3 (grade)
================================== ======================= =======================
core_clk period                    888.8 ps                800 ps
setup at SS, partition / top       +16.9 / +26.9 ps        +22.3 / +21.7 ps
hold at FF, partition / top        +8.6 / +8.6 ps          +12.7 / +16.3 ps
flat timing, setup SS / hold FF    +25.3 / +8.8 ps         +21.0 / +12.8 ps
leakage at TT, partition / top     0.0210 / 1.587 mW       0.0132 / 1.585 mW
standard-cell leakage, whole block 1,266 uW at SS          974 uW at SS (-23.1%, estimate)
idle power, SS / TT                11.98% / 9.82%          11.27% / 9.65%
reset windows, port / core / fab   0.61 / 1.03 / 0.53 ns   0.371 / 0.519 / 0.514 ns
core_clk insertion / skew          426.7 / 91.0 ps         427.7 / 87.7 ps derated
SLVT share, partition / top        0.31% / 2.21%           0.66% / 2.07%
hold buffers, partition (scan)     1,726 (1,182)           548 (72)
hold buffers, top (scan)           8,594 (4,497)           10,557 (5,065)
IR drop at TT, partition / top     0.21% / 1.28%           0.25% / 1.05% (sign-off, estimate)
IR estimate at SS, partition / top \-                      0.62% / 1.01%
hand-off alone, setup / hold       +26.9 / +8.6 ps         +21.7 / +16.3 ps
top power at TT (estimate)         127.9 mW                135.6 mW
================================== ======================= =======================

The fab reset window of release 1.2 is given as the corrected check measures it, from the pin's own fall.
Figures that rest on the SRAMs' typical-only views (the top's power and IR) are estimates.

Release 1.3's digests were added to ``runs/releases.csv`` after this run, so the next ``make signoff`` holds
its final DEF and GDS as it holds the earlier releases'.

CI on a clean clone of ``ec5c783`` (the release declaration, with these records), with an empty HOME and
``CI_JOBS=8``: 26 of 26 steps in 10 minutes.
