Partition sign-off with the feed points of the final top
========================================================

The top's port band moved the partitions 3.07 um south, so the top's M5-to-M6 vias land at other places on the
partition's straps. The partition's IR feed points were taken again from the rebuilt top, and the whole
sign-off of ``clu_channel`` was run again on the same routed partition (``signoff run signoff/clu_channel.toml
-j 4``, commit ``ea8190f``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 15 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  lvs          7 of 7 items passed, 75 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  routing      6 of 6 items passed, 144 s
    PASS  crossings    6 of 6 items passed, 181 s
    PASS  equiv        5 of 5 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  corners      11 of 11 items passed, 412 s
    PASS  slack        36 of 36 items passed, 412 s
    PASS  power        4 of 4 items passed, 431 s
    PASS  rtl          6 of 6 items passed, 460 s
    PASS  bench        16 of 16 items passed, 521 s
    PASS  ir           2 of 2 items passed, 648 s
    PASS  clocks       16 of 16 items passed, 737 s
    PASS  constrained  19 of 19 items passed, 737 s
    PASS  exceptions   3 of 3 items passed, 738 s
    PASS  sdc          21 of 21 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 762 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  gatesim      24 of 24 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 997 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: bench_lookups_per_kcycle=500 bench_workload_start_ns=4057.8 bench_workload_end_ns=6720.9 bench_cycles=7885 bench_idle_start_ns=1480.7 bench_idle_end_ns=4143.9 bench_hit_latency_edges=14 synth_cells=22798 die_area_um2=7056 core_area_um2=6673.1 cell_area_um2=4126.5 wire_length_um=1.6784e+05 power_mw=7.8531 period_ns=0.8888 setup_slack_ns=0.005912 hold_slack_ns=0.005812 timed_endpoints=22096 exceptions=20 excepted_endpoints=11174 max_delays_ns=10.889
    SIGNOFF PASS clu_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The verdict and the figures are those of ``channel_signoff_4``: the routed partition did not change, only its
feed points.
