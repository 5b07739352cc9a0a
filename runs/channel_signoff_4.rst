Partition sign-off, passing run
===============================

With the bench's AHB master leaving a fab reset through its own synchronizer (the interface's rule), the
partition's recorded bench figures renewed, and the static IR drop fed at the top's vias on the partition's
straps, the whole sign-off of ``clu_channel`` passes on the routed partition of commit ``287b946`` (netlist with
the kit-cell reset bypass), run with ``signoff run signoff/clu_channel.toml -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 19 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  equiv        5 of 5 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  corners      11 of 11 items passed, 116 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  routing      6 of 6 items passed, 193 s
    PASS  crossings    6 of 6 items passed, 334 s
    PASS  constrained  19 of 19 items passed, 551 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  sdc          21 of 21 items passed, 551 s
    PASS  power        4 of 4 items passed, 564 s
    PASS  coverage     3 of 3 items passed, 629 s
    PASS  rtl          6 of 6 items passed, 658 s
    PASS  bench        16 of 16 items passed, 669 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  drc          3 of 3 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 882 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: bench_lookups_per_kcycle=500 bench_workload_start_ns=4057.8 bench_workload_end_ns=6720.9 bench_cycles=7885 bench_idle_start_ns=1480.7 bench_idle_end_ns=4143.9 bench_hit_latency_edges=14 synth_cells=22798 die_area_um2=7056 core_area_um2=6673.1 cell_area_um2=4126.5 wire_length_um=1.6784e+05 power_mw=7.8531 period_ns=0.8888 setup_slack_ns=0.005912 hold_slack_ns=0.005812 timed_endpoints=22096 exceptions=20 excepted_endpoints=11174 max_delays_ns=10.889
    SIGNOFF PASS clu_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup at SS is +5.9 ps and hold at FF +5.8 ps, both on the same-cycle ``bkq_grant`` input, whose window is
about 10 ps wide; every register-to-register path keeps at least 10 ps. The core clock's mean arrival is
214.8 ps at SS (plan 230 ps), and the partition's power on the workload is 7.85 mW. Coverage, mutants and the
gate-level runs of the bench pass as well.

Not judged here: flat timing with the top (the project's own check, ``make flat-timing``), and the partition's
share of the idle-power target, which is measured on the whole design.
