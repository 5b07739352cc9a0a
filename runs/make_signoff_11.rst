Clean make signoff of release 1.6
=================================

``make signoff`` of ``0a36c24`` from a clean clone beside the locked files, with an empty HOME,
``NUM_CORES=8``, ``SIGNOFF_JOBS=8`` and ``CHECK_CORES=3``. It builds the 1.25 GHz grade, the release 1.4
recovery, release 1.5's layout (``make respin``) and release 1.6's sources and netlists (``make depth``), holds
the final DEF and GDS of releases 1.3 to 1.5 to their digests in ``runs/releases.csv``, runs ``signoff run
--release`` on both 1.6 levels one after the other, and the project's own checks of release 1.6 and of release
1.5's layout beside them. CI's run ``ci_18`` shared the machine for its first 20 minutes.

It took 118 minutes (about 60 for the build, 15 for the partition's sign-off, 44 for the top's, and the
gate-level idle power, 59 minutes, beside them) and passed every step::

    releases 1.3 to 1.5
    PASS  grade, ar, respin, release-digests   12 files equal their release records
    release 1.5's layout, which release 1.6 keeps
    PASS  respin-same-partition, -test, clock-report, scan-shift, four-state, flat-timing, reset-assertion,
          reset-assertion-test, hit-latency, slvt-share, floorplan, boundary-budgets, hold-census, leakage,
          ir-estimate, handoff-timing, handoff-timing-test, verify-test
    PASS  respin-idle-power (59 min), respin-idle-power-tt
    release 1.6
    PASS  depth
    PASS  signoff-clu_channel_1250_depth (15 min)  SIGNOFF PASS clu_channel_1250_depth: 29 passed
    PASS  signoff-clu_top_1250_depth (44 min)      SIGNOFF PASS clu_top_1250_depth: 31 passed
    PASS  depth-same-netlist                       release 1.6's RTL synthesizes to release 1.5's netlists
    PASS  depth-same-netlist-test, depth-equivalence, depth-equivalence-test
    PASS  depth-test                               depth_fill passes at the miss-table depths of 37 and 48
    PASS  depth-test-before                        depth_fill fails on release 1.5's RTL at a depth of 48
    failed steps: none
    signoff: 33 passed, 0 failed

Both sign-off runs include ``lock``, ``record`` (22 of 22 figures within 2% of ``runs/signoff.csv``), ``rtl``
against release 1.6's RTL, ``equiv`` against its synthesized netlists, ``frozen`` and ``goals``; the top's
``levels`` reads the partition's passing run of this build, and its mutant check caught 30 of 30 with the new
stray-beat case. The figures equal the working build's (run ``depth_signoff_1``) and release 1.5's: setup
+22.9 / +24.0 ps, hold +10.1 / +9.1 ps, flat timing core_clk +18.4 ps at SS and +9.7 ps at FF, idle power
11.53% / 9.84% of full load.

The final DEF and GDS of both levels equal release 1.5's digests, and so the working build's; they join
``runs/releases.csv`` as release 1.6's.
