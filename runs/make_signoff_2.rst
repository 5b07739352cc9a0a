make signoff from a clean checkout, second run
==============================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a fresh clone of commit ``bbcf75f``, with the mended own checks
and the renewed record, in an empty build folder. It took 78 minutes and passed every step::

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

The sign-off command's verdicts::

    SIGNOFF PASS clu_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS clu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no locked limits to compare, so lock was not applicable here; both levels passed lock in their
whole runs in the working tree on the same layout (run ``channel_signoff_9``, run ``top_signoff_5``). The
top's final DEF has the same checksum as the working build's and as the first clean run's, and the own
figures repeat: core_clk 428.2 ps insertion and 88.4 ps skew derated, idle power 15.04% of full load.
