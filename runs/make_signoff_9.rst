Clean make signoff of release 1.5
=================================

``make signoff`` from a clean clone beside the locked files, with an empty HOME, ``NUM_CORES=8``,
``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds the 1.25 GHz grade, the release 1.4 recovery on its final
databases and release 1.5 from synthesis (``make respin``), holds the final DEF and GDS of releases 1.3 and
1.4 to their digests in ``runs/releases.csv``, runs ``signoff run --release`` on both 1.5 levels one after the
other, and the project's own checks of release 1.5 beside them.

Run ``make_signoff_9``, of ``9188911``, stopped in the build of release 1.5, in the flat-timing ECO of the top's
recovery stage::

    [ERROR STA-1000] build/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib can't be read: No such file or directory
    make[1]: *** [ar/ar.mk:129: .../build/respin_ar/clu_top/15_recover.odb] Error 1

In a clean build nothing had yet unpacked the kit's SLVT and RVT libraries at SS, which the flat run reads;
the working build had them from earlier checks. The stage now names them, and the recovered partition's
netlist and parasitics, as order-only prerequisites (``e7a88b7``). Its error branch also printed nothing, since
``tail -20`` does not take two files; it is ``tail -n 20`` now.

Run ``make_signoff_10``, of ``e7a88b7``, took 101 minutes (about 30 for the build of releases 1.3 to 1.5, 16
for the partition's sign-off, 40 for the top's, and the gate-level idle power, 59 minutes, beside them; CI's
run ``ci_15`` shared the machine for 21 of them) and passed every step::

    releases 1.3 and 1.4
    PASS  grade, ar, release-digests           8 files equal their release records
    release 1.5
    PASS  respin
    PASS  signoff-clu_channel_1250_respin (16 min)  SIGNOFF PASS clu_channel_1250_respin: 29 passed
    PASS  signoff-clu_top_1250_respin (40 min)      SIGNOFF PASS clu_top_1250_respin: 31 passed
    PASS  respin-same-partition, -test, clock-report, scan-shift, four-state, flat-timing, reset-assertion,
          reset-assertion-test, hit-latency, slvt-share, floorplan, boundary-budgets, hold-census, leakage,
          ir-estimate, handoff-timing, handoff-timing-test, verify-test
    PASS  respin-idle-power (59 min), respin-idle-power-tt
    failed steps: none
    signoff: 26 passed, 0 failed

Both sign-off runs include ``lock``, ``record`` (22 of 22 figures of the top within 2% of ``runs/signoff.csv``),
``frozen`` and ``goals``; the top's ``levels`` reads the partition's passing run of this build.

Its release 1.5 DEFs and GDS equal the working build's (run ``respin_signoff_1``) byte for byte, and their
digests join ``runs/releases.csv``; the partition's equal release 1.4's.
