Top release run
===============

``signoff run signoff/clu_top.toml --release -j 8`` in the working tree at commit ``ce31fa3``, whose build is the
release layout of ``04b4b97`` (its top DEF has the same checksum as the clean build's of run
``make_signoff_3``; the commits after ``04b4b97`` change only documents and run records). It ran after the
partition's release run and took 31 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=22725 die_area_um2=88842 core_area_um2=87403 cell_area_um2=6738.3
      power_mw=128.34 period_ns=0.8888 setup_slack_ns=0.056304 hold_slack_ns=0.007301 ...
    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars held: nothing stands in signoff/pending, and no check was open. Its figures equal those of the
top's run in ``make_signoff_3``: setup +56.3 ps at SS, hold +7.3 ps at FF on a scan link from the bank array's
tag write enable into the AR FIFO, IR drop 0.97% on VDD and 1.28% on VSS, power 128.3 mW at TT. Mutants 30 of
30 and 18 of 20 in control logic; the two survivors (97 and 109) are the ones listed in the README.

What the run notes as left out or estimated, and the project does not check either:

* Paths through the SRAMs, their power and so the IR drop rest on the SRAMs' typical-only views: estimates.
* DRC ran on 189 of the die's 945 windows, a sample that ``--seed`` redraws; 139,235 markers in 15 rules that
  stock blocks break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins; the kit has no LVS deck, and no device is extracted.
* The partition is timed by its Liberty views at this level; flat timing (``make flat-timing``) covers the
  two levels together.
* The netlist is compared with the RTL with ``scan_en`` and ``test_mode`` at 0; scan shift is flushed by
  ``make scan-check``.
* The record check compared against runs/signoff.csv, which then held the figures of run ``top_signoff_6``;
  every figure lay within 2%. The record was renewed afterwards with this layout's figures (``--record`` on the
  checks that give them, bench, size, placement, routing, power, slack, exceptions and constrained).

The files that the sign-off command reads for the top are the same at ``ce31fa3`` and the release commit
``ffae533``, which changes only the hand-off timing script, the sign-off driver and a test input. The run was
not repeated on ``ffae533`` itself.
