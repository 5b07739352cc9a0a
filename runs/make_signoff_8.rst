Clean make signoff of release 1.4
=================================

``make signoff`` from a clean clone of commit ``75a071f`` beside the locked files, with an empty HOME,
``NUM_CORES=8``, ``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds release 1.0, the release 1.1 ECO, the
release 1.2 swap, the 1.25 GHz grade and the release 1.4 recovery on the grade's final databases, holds the
final DEF and GDS of releases 1.0 to 1.3 to their digests in ``runs/releases.csv``, runs ``signoff run
--release`` on both 1.4 levels one after the other, and the project's own checks of release 1.4 beside them. It
took 62 minutes (26 for the build of all five releases, 8 for the partition's sign-off, 27 for the top's, and
the gate-level idle power, 31 minutes, beside them) and passed every step::

    releases 1.0 to 1.3
    PASS  eco (0 min)
    PASS  lp (0 min)
    PASS  grade (0 min)
    PASS  release-digests (0 min)              16 files equal their release records
    release 1.4
    PASS  ar (0 min)
    PASS  signoff-clu_channel_1250_ar (8 min)  SIGNOFF PASS clu_channel_1250_ar: 29 passed
    PASS  signoff-clu_top_1250_ar (27 min)     SIGNOFF PASS clu_top_1250_ar: 31 passed
    PASS  ar-clock-report, ar-scan-shift, ar-four-state, ar-flat-timing, ar-reset-assertion,
          ar-reset-assertion-test, ar-hit-latency, ar-slvt-share, ar-floorplan, ar-boundary-budgets,
          ar-hold-census, ar-hold-census-1-4, ar-hold-census-test, ar-leakage, ar-leakage-test,
          ar-ir-estimate, ar-handoff-timing (1 min), ar-handoff-timing-test, ar-verify-test
    PASS  ar-idle-power (31 min)               idle_power_pct 11.34 (limit 18 %)
    PASS  ar-idle-power-tt (0 min)             idle_power_pct 9.76 (limit 18 %)
    failed steps: none
    signoff: 28 passed, 0 failed

Both sign-off runs include ``lock``, ``levels`` (the top reads the partition's passing run of this build),
``frozen`` against release 1.3's final DEFs, ``goals`` (cells moved and added 0, removed, resized and nets
rerouted within the stage's counts, leakage at most release 1.3's) and ``record`` against
``runs/signoff.csv``, which the working build's runs wrote (run ``ar_signoff_1``)::

    SIGNOFF PASS clu_channel_1250_ar: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_top_1250_ar: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs and GDS of release 1.4 are byte for byte those of the working build: partition ``92ed6c58``
and ``235bb53d``, top ``f98a0737`` and ``7dff1fbd`` (first digits of their SHA-256, now in full in
``runs/releases.csv``), and every figure equals that of run ``ar_signoff_1``: setup +22.9 / +21.1 ps, hold
+10.1 / +8.7 ps, flat timing +19.2 / +10.8 ps, core_clk 426.8 / 86.5 ps, reset windows 0.371 / 0.520 /
0.514 ns, leakage of the whole block -3.6% at SS and -3.3% at TT, idle power 11.34% / 9.76%, hit latency 11,
scan shift through all 20 chains, hand-off +21.1 / +8.7 ps.

Not run: ``make signoff-all``, which signs off every release's levels.
