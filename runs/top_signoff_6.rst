Top sign-off on the rebuilt partition
=====================================

Whole sign-off of ``clu_top`` from commit ``aed640e``, after the partition's run (channel_signoff_11) had
finished, with ``-j 8`` in 38 minutes. The top was rebuilt on the partition's new views: placement came out
byte for byte as before, and the tree, repair and routing stages ran again. The locked limits now hold the
outline goal of 88,842 um2::

    PASS  slack        42 of 42 items passed, 755 s
    PASS  ir           2 of 2 items passed, 1197 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=22725 die_area_um2=88842 core_area_um2=87403 cell_area_um2=6723.4
      power_mw=128.21 period_ns=0.8888 setup_slack_ns=0.069088 hold_slack_ns=0.0085 ...
    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

================================= ========================== ==========================
figure                            top_signoff_5              top_signoff_6
================================= ========================== ==========================
setup at SS                       +73.0 ps                   +69.1 ps
hold at FF                        +5.3 ps                    +8.5 ps
static IR drop at the bumps       0.98% (6.89 mV)            0.99% (6.90 mV)
power, TT, whole run              128.2 mW                   128.2 mW
cell area                         6,762.8 um2                6,723.4 um2
mutants, all / control            100% / 90%                 100% / 90%
================================= ========================== ==========================

The partition's hold arcs at its pins now carry the hold that its minimum input delays leave to the top, and
the top meets them with its own paths: its worst hold rose from +5.3 to +8.5 ps. The same two control mutants
survive as before (97 and 109, listed in the README). IR figures rest on the SRAMs' typical-only views and
are estimates.

The hand-off of this layout, timed alone (``make handoff-timing``), read +65.8 ps of setup at SS and +6.1 ps of
hold at FF, on the flow's SPEF (run ``handoff_timing_1`` gives the cause of the difference).

Not run on this layout: ``make signoff`` from a clean checkout, ``signoff run --release``.
