Partition release runs
======================

``signoff run signoff/clu_channel.toml --release`` ran twice in the working tree on the partition's layout of
``aed640e``, which every later build reproduces byte for byte (the final DEF of run ``make_signoff_3`` has the
same checksum). The first run (``-j 6``, commit ``5ef073f``, 17 minutes) came before the top's release run, whose
levels check reads it. The second (``-j 8``, commit ``ce31fa3``, after the top's) repeats it with the same
verdict and figures::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=22359 die_area_um2=7056 core_area_um2=6673.1 cell_area_um2=4080.3
      power_mw=7.5481 period_ns=0.8888 setup_slack_ns=0.01703 hold_slack_ns=0.008935 ...
    SIGNOFF PASS clu_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The release bars held, with nothing in signoff/pending. Setup +17.0 ps at SS, on the ``bkq_grant`` input
against its budget; hold +8.9 ps at FF on a scan link in the request stage; IR drop 0.21%; power 7.55 mW at TT.
Coverage is 100% of lines and 99.5% of branches.

Mutants: 29 of 30 and 19 of 20 in control logic. Survivor 106 writes the FIFO entry at the write pointer
while no word is offered, which no port can see (listed in the README). Survivor 15, entry 31's
``state_b_q[1]`` stuck at 1 in the response select, was proved equivalent in run ``channel_signoff_11``; in
both runs here its proof ended at the sign-off command's CPU limit with an empty log, so it was counted as
surviving.

The files that the sign-off command reads for the partition are the same at ``5ef073f``, ``ce31fa3`` and the
release commit ``ffae533``, which change only the top's stage stamps, the hand-off timing script, the sign-off
driver and documents. The runs were not repeated on ``ffae533`` itself.
