Partition sign-off from a clean checkout
========================================

``make signoff`` on a fresh clone of commit ``88942f9`` rebuilt the partition from the RTL to GDS and ran the
sign-off command on it first. The clone's layout is byte for byte the one of the working build (the final
DEFs have the same checksum), so the flow repeats at its fixed thread count.

::

    SIGNOFF PASS clu_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The clone has no locked limits beside it, so lock was not compared in this run; the same configuration passed
lock in the working tree (``signoff run --record`` of ``88942f9``).

================================ ====================== ======================
figure                           before (channel_5)     this run
================================ ====================== ======================
setup slack, SS                  +5.9 ps                +21.2 ps
hold slack, FF                   +5.8 ps                +0.1 ps
hold slack, SS / TT              n/r                    +8.7 ps / +2.8 ps
power (workload, TT)             7.98 mW                7.54 mW
IR drop, fed at the top's vias   0.26%                  0.20%
core_clk arrival at SS           207.5 ps               186.3 ps
clock-pin slew at TT             39.1 ps                37.8 ps
coverage, lines / branches       n/r                    100% / 99.5%
mutants, all / control           n/r                    30 of 30 / 19 of 20
DRC violations                   0                      0
================================ ====================== ======================

The FIFO entries' write-enable gates moved the partition's tree and its hold repair. Setup gained 15 ps, but
the worst hold at FF is now +0.1 ps, against +5.8 ps before, on the path from the ``bkq_grant`` input to
``u_request.bkq_entry_q[2]``, timed against the input's port budget. Flat timing, where the top's real grant
path replaces that budget, reads +8.8 ps at FF for the whole core domain. A hold margin step on the routed
partition (an ECO round at FF) was not run. The one uncovered branch is the else of
``rtl/clu_idle.v`` line 22. The surviving control mutant is an extra write into the FIFO entry at the write
pointer, which no port can see.
