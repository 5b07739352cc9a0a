Partition sign-off in the working tree, ahead of the top
========================================================

The partition's whole run on the layout of commit ``88942f9`` (identical to the clean checkout's, see
run ``channel_signoff_8``), this time in the working tree, where lock is compared. It
ran ahead of the top's run (run ``top_signoff_5``), whose levels check reads its report.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 18 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  equiv        5 of 5 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  routing      6 of 6 items passed, 377 s
    PASS  crossings    6 of 6 items passed, 453 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  rtl          6 of 6 items passed, 502 s
    PASS  bench        16 of 16 items passed, 552 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  clocks       16 of 16 items passed, 671 s
    PASS  constrained  19 of 19 items passed, 671 s
    PASS  sdc          21 of 21 items passed, 674 s
    PASS  exceptions   3 of 3 items passed, 674 s
    PASS  drc          3 of 3 items passed, 796 s
    PASS  ir           2 of 2 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS clu_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal those of run ``channel_signoff_8``: setup +21.2 ps at SS, hold +0.1 ps at FF on the
``bkq_grant`` input, IR drop 0.20%, power 7.54 mW at TT.
