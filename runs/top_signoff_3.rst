Top sign-off, second whole run
==============================

The whole sign-off of ``clu_top`` on the routed top with the north-edge port band (commit ``ea8190f``), run with
``signoff run signoff/clu_top.toml -j 4 --record`` from 01:57 to 02:56, the static IR drop fed at the 40 um bump
array::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        20 of 20 items passed, 344 s
    PASS  rtl          6 of 6 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 401 s
    PASS  crossings    7 of 7 items passed, 445 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  grid         7 of 7 items passed, 526 s
    PASS  lvs          7 of 7 items passed, 589 s
    PASS  placement    4 of 4 items passed, 691 s
    PASS  power        8 of 8 items passed, 843 s
    PASS  parasitics   3 of 3 items passed, 927 s
    PASS  electrical   13 of 13 items passed, 927 s
    PASS  slack        42 of 42 items passed, 927 s
    PASS  corners      11 of 11 items passed, 927 s
    FAIL  ir           0 of 2 items passed, 1247 s
    PASS  macros       15 of 15 items passed, 1305 s
    PASS  constrained  19 of 19 items passed, 1343 s
    PASS  clocks       16 of 16 items passed, 1343 s
    PASS  exceptions   3 of 3 items passed, 1343 s
    PASS  sdc          25 of 25 items passed, 1344 s
    PASS  routing      6 of 6 items passed, 1572 s
    PASS  mutants      2 of 2 items passed, 2713 s
    PASS  drc          3 of 3 items passed, 3344 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_kcycle=500 bench_workload_start_ns=4057.8 bench_workload_end_ns=6720.9 bench_cycles=7885 bench_idle_start_ns=1480.7 bench_idle_end_ns=4143.9 bench_hit_latency_edges=14 synth_cells=26108 die_area_um2=88842 core_area_um2=87403 cell_area_um2=6563.8 wire_length_um=6.3474e+05 power_mw=101.67 period_ns=0.8888 setup_slack_ns=0.070728 hold_slack_ns=0.007991 timed_endpoints=31367 exceptions=16 excepted_endpoints=4536 max_delays_ns=10.889
    SIGNOFF FAIL clu_top (not signed off): 27 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but two passed, among them bench, coverage, mutants and the gate-level runs, slack in both modes at
every corner (setup +70.7 ps, hold +8.0 ps), clocks, electrical (the port buffers now pass), DRC, LVS and routing.

* ir failed: 4.09% on VDD, at a clock buffer over bank 3, and 4.75% on VSS, at bank 3's tag SRAM, against the
  top's 2% share. The bump-fed figure is worse than the project's estimate at SS (``ir_drop_1``: 2.90% and
  3.69%), which read M8 and M9 at 0.4 ohm a square and the top's parasitics from placement. The south-east
  corner is the worst, as there. The item stands in the pending list with these figures; the fix is a denser
  M8 and M9 mesh.
* levels failed because the partition's own run, started in the same minute, had emptied its report folder when
  this run looked for it. Run alone after the partition's run had passed
  (``signoff run signoff/clu_top.toml --only levels``), it passes::

      PASS  levels       1 of 1 items passed, 24 s

* record wrote the top's first 20 figures to ``runs/signoff.csv``.

Figures: power 101.7 mW on the workload with each partition at its own run's 7.85 mW and each SRAM at 4 mW (an
estimate), cell area 6,564 um², 31,367 timed endpoints.

Correction (run ``power_reconcile_1``): the partitions' own run had emptied its report folder when this run's
power check read it, so the four partitions counted at 0 mW, not 7.85 mW each. Each SRAM counted at its
Liberty power plus the 4 mW, about 7.08 mW.
