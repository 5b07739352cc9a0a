Partition sign-off with the minimum input budgets
=================================================

Whole sign-off of ``clu_channel`` on its layout rebuilt with the minimum input delays of
run ``channel_hold_budget_1``, from commit ``aed640e``, with the locked limits
that now hold the outline goal (7,056 um2). It ran ahead of the top's run, with ``-j 6``, in 12.8 minutes::

    PASS  electrical   13 of 13 items passed, 235 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=22359 die_area_um2=7056 core_area_um2=6673.1 cell_area_um2=4080.3
      power_mw=7.5481 period_ns=0.8888 setup_slack_ns=0.01703 hold_slack_ns=0.008935 ...
    SIGNOFF PASS clu_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst hold at FF is +8.9 ps in both modes, on a scan link inside the request stage
(``u_request.bkq_bucket_q[2]`` to ``bkq_bucket_q[11]``); the grant no longer appears among the ten worst
paths. Setup at SS is +17.0 ps. Static IR drop is 0.21% (1.49 mV), mutants 100% and 95% of the control set.

The run before it on the same budgets, channel_signoff_10, failed one item::

    FAIL  electrical   12 of 13 items passed, 163 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Setup repair after the clock tree had removed the port buffer of ``core_rst_n``. The port buffers are now set
don't-touch when they are inserted (flow/cts.tcl), and the layout above was rebuilt with that.
