Clean make signoff of release 1.2
=================================

``make signoff`` from a clean clone of commit ``85cd70b`` beside the locked files, with an empty HOME,
``NUM_CORES=8``, ``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds release 1.0, applies the release 1.1 ECO
to its routed databases and the release 1.2 swap to those, holds the final DEF and GDS of releases 1.0 and 1.1
to their digests in ``runs/releases.csv``, runs ``signoff run --release`` on both release 1.2 levels one after
the other, and the project's own checks of release 1.2 beside them. It took 65 minutes, of which the build was
about 18, and passed every step::

    releases 1.0 and 1.1
    PASS  eco (0 min)
    PASS  release-digests (0 min)           DIGESTS PASS: 8 files equal their release records
    release 1.2
    PASS  lp (0 min)
    PASS  signoff-clu_channel_lp (10 min)   SIGNOFF PASS clu_channel_lp: 29 passed
    PASS  signoff-clu_top_lp (35 min)       SIGNOFF PASS clu_top_lp: 31 passed
    PASS  lp-footprints, lp-footprints-test, lp-leakage, lp-leakage-test, lp-clock-report, lp-scan-shift
    PASS  lp-four-state, lp-flat-timing, lp-reset-assertion, lp-reset-assertion-test, lp-hit-latency
    PASS  lp-slvt-share, lp-floorplan, lp-handoff-timing, lp-handoff-timing-test
    PASS  lp-idle-power (45 min)            idle_power_pct 11.98 (limit 18 %)
    PASS  lp-idle-power-tt (0 min)          idle_power_pct 9.82 (limit 18 %)
    failed steps: none
    signoff: 22 passed, 0 failed

Both sign-off runs include ``lock``, ``levels`` (the top reads the partition's passing run), ``goals``,
``frozen`` and ``record`` against runs/signoff.csv. The final DEFs and GDS of all three releases are byte for
byte those of the working build; release 1.2's are partition ``322986ff`` and ``2c46cbf2``, top ``9bd39812`` and
``68cf60f3`` (first digits of their SHA-256, in full in ``runs/releases.csv``). Every figure equals that of run
``lp_signoff_1``:

================================== ======================= =======================
figure                             release 1.1             release 1.2
================================== ======================= =======================
setup at SS, partition / top       +16.9 / +50.0 ps        +16.9 / +26.9 ps
hold at FF, partition / top        +8.9 / +7.3 ps          +8.6 / +8.6 ps
flat timing, setup SS / hold FF    +37.4 / +9.1 ps         +25.3 / +8.8 ps
leakage at TT, partition / top     0.0454 / 1.713 mW       0.0210 / 1.587 mW
standard-cell leakage, whole block 3,233 uW at SS          1,266 uW at SS (-60.8%, estimate)
idle power, SS / TT                15.27% / 10.10%         11.98% / 9.82%
reset windows, port / core / fab   0.61 / 1.04 / 1.24 ns   0.61 / 1.04 / 1.24 ns
core_clk insertion, skew           426.7 ps, 91.0 ps       426.7 ps, 91.0 ps
clock-pin slew at TT, part. / top  38.3 / 30.6 ps          38.3 / 30.2 ps
SLVT share, partition / top        2.57% / 10.22%          0.31% / 2.21%
power at TT (estimate)             128.6 mW                127.9 mW
IR drop, partition / top           0.21% / 1.28%           0.21% / 1.28%
hand-off alone, SS / FF            +50.1 / +7.3 ps         +26.9 / +8.6 ps
cells swapped, partition / top     (none)                  18,183 / 44,523
================================== ======================= =======================

Release 1.2's digests were added to ``runs/releases.csv`` after this run, so that later runs hold it as well.
CI ran separately on a clean clone of ``85cd70b`` (``CI_JOBS=4``, beside this run): 22 of 22 steps in 17
minutes. Not run in this step: the sign-off of releases 1.0 and 1.1 (``make signoff-all``), the Murphi models
(``make model``). The own checks ran with 8 threads rather than 3, since the command line's ``NUM_CORES``
reaches every sub-make.
