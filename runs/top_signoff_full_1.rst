Top sign-off, first whole run
=============================

The first whole sign-off of ``clu_top`` (``signoff run signoff/clu_top.toml -j 4``, 00:30 to 01:28) ran on the
routed top of commit ``649a39b`` with the partition's routed views, before the north-edge port band and before
the bench's AHB master gained its reset synchronizer::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 146 s
    FAIL  bench        18 of 20 items passed, 376 s
    ERROR coverage     1 of 2 items passed, 379 s
    ERROR mutants      0 of 1 items passed, 483 s
    FAIL  gatesim      20 of 24 items passed, 488 s
    PASS  grid         7 of 7 items passed, 507 s
    PASS  parasitics   3 of 3 items passed, 649 s
    FAIL  electrical   12 of 13 items passed, 649 s
    PASS  slack        42 of 42 items passed, 649 s
    PASS  corners      11 of 11 items passed, 649 s
    PASS  lvs          7 of 7 items passed, 665 s
    PASS  placement    4 of 4 items passed, 685 s
    PASS  power        8 of 8 items passed, 960 s
    PASS  clocks       16 of 16 items passed, 1197 s
    PASS  constrained  19 of 19 items passed, 1197 s
    PASS  exceptions   3 of 3 items passed, 1197 s
    PASS  sdc          25 of 25 items passed, 1198 s
    PASS  macros       15 of 15 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  routing      6 of 6 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 3443 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL clu_top (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

* bench, coverage, mutants and gatesim failed only on ``test=reset_fab`` and ``test=reset_all``: an AHB access
  sampled on the first ``fab_clk`` edge after ``fab_rst_n`` rose got OKAY while the front end was still held by
  its synchronizer. The interface specification now requires the host's AHB master to leave a fab reset
  through its own synchronizer (review table, N8), and the bench models that; both runs pass since.
* electrical failed on ``port_buffers``: 20 north ports met partition pins with no buffer. The port band of
  ``top_port_band`` mends it.
* levels failed because the partition's own run had not yet passed; it has since (``channel_signoff_4``).
* record failed because ``runs/signoff.csv`` had no row for the top yet.
* drc took 57 minutes of the run on 189 of the die's 945 windows; 82,100 markers lie in the 16 rules that stock
  blocks break too and are not judged.
* ir passed here only because the supply was fed over every M9 pin shape; fed at the bumps it does not (see
  ``ir_drop_1``).

Every layout check that reads timing, clocks, routing, LVS and DRC passed on this first run, with setup
+60.4 ps and hold +9.1 ps over both modes and all corners, and a workload power of 133.5 mW (the SRAMs at
the specification's 4 mW each, so an estimate).
