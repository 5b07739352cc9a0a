Threshold-voltage swap, bring-up
================================

Release 1.2 recovers leakage on the routed release 1.1 databases by changing only each standard cell's
threshold flavour (``lp/swap.tcl``, ``lp/lp.mk``). Every candidate cell starts in RVT, and round by round the
cells on each path under its target go up one flavour, biggest cell delay first, never beyond their release 1.1
flavour unless a path can't be met otherwise. A path's target is the lesser of its release 1.1 slack and the
guard band, 25 ps of setup at SS and 8 ps of hold at FF. The R, L and SL cells share their footprints, so no cell
moves and no wire changes. We judged the method on the partition first, then on the top with the swapped
partition's views, and took six rounds to levels that meet every target at sign-off and in our own checks.

Round 1: the swap's own timing
------------------------------

Timed on the parasitics of the views (the router's extraction), the swap read the release 1.1 partition's worst
setup at 13.2 ps against sign-off's 16.9 ps, and the top's at 37.9 ps against 50.0 ps. On the hand-off's
parasitics, which sign-off extracts the same way, it read 14.3 and 43.4 ps, and hold equal to sign-off's
within 0.1 ps, so the swap moved onto them. With endpoint targets alone the partition swapped 23,270 of its
25,498 cells.

Register names with bus indices are escaped in the database and not in the timer, so the first rounds left such
registers in RVT with no cell to raise; the swap now keys cells by the timer's names. A launching register's
clock-to-output is not a step of the path that the timer returns, so it is counted as 90 ps.

Round 2: the top on the swapped partition
-----------------------------------------

The top, timed with round 1's partition views, missed by 40 ps with every top cell back at its release 1.1
flavour::

    u_chan3/core_clk -> u_chan3/scan_out[0]   537.0 ps     (the partition's view)
    eight SLVT buffers to the top's scan_out[12]            slack -40.0 ps

The partition's scan outputs have a 300 ps budget and far more slack inside it, but the top had been built on
the views, not on the budgets. Keeping every partition port at its release 1.1 slack cured that but swapped
only 17,164 cells, since the paths from the inputs reach most of the partition. ``lp/boundary.tcl`` now times
the routed release 1.1 top and gives, for each partition port, the worst slack through it over the four
instances. The partition may take half of what lies above the guard (``scan_out[0]``: 43.4 ps, so 9.2 ps), and
the top's swap keeps the other half. The partition then swapped 23,258 cells.

Round 3: sign-off of the partition
----------------------------------

The partition's sign-off run passed every check but one::

    setup_slack_ns 0.015768    (release 1.1: 0.016884)

The worst path is the grant input into the bucket registers, whose cells were all at their release 1.1
flavour. Sign-off takes the input budget from the register nearest the mean clock arrival, and RVT registers,
whose clock pins are 3% smaller, moved that mean: the reference went from ``u_miss.g_entry[2].u_entry.key_q[8]``
at 201.9 ps to ``u_config.g_seed[17].row_b_q[1]`` at 202.8 ps. The swap's own constraints are release 1.1's and
can't see this, and raising the path's capturing register to SLVT broke hold on its scan link. So the
partition's 5,440 registers now keep their flavour, and its tree sees the same loads. The top's registers are
swapped, since the top's worst path has 25 ps over the guard.

Round 4: flat timing and the reset windows
------------------------------------------

With 18,520 cells swapped the partition passed sign-off at +16.9 ps, but flat timing read::

    flat timing, core_clk setup at SS        +3.6 ps    (u_chan0 lookup key to a miss-table bucket)

Flat timing reads the router's extraction, which gives the levels 13% more capacitance than the hand-off's, and
RVT cells feel the extra load more than LVT ones. On the router's extraction the swap changed 18,198 partition
and 45,066 top cells, and flat timing read +25.3 ps, but the reset assertion check missed::

    reset assertion, core_rst_n to req3_ready  1.342 ns  (limit 1.2 ns, release 1.1: 1.035 ns)

The reset windows run through asynchronous clears, which no timing check bounds, so the swap had slowed the
reset buffer chains. Every cell after a reset pin that also lies before an output port, passing registers only
from a clear or set pin, now keeps its flavour (14 in the partition, 685 in the top).

Round 5: sign-off of the top
----------------------------

With 18,184 partition and 44,557 top cells swapped, flat timing read +25.3 ps and the reset windows 0.613, 1.035
and 1.238 ns, as in release 1.1. The partition
passed sign-off at +16.9 ps, and so did the top, but at +18.9 ps of setup, under the +20 ps that it must keep::

    u_axi.hb_q[136] -> u_xbar.hold_tag[1]    launch through the AXI read-data gate, capture through the array gate

The two extractions put these clock branches apart differently, so the router's extraction alone was not the
worse on this path. Each level is now timed on both, in scenes of their own, and a path must meet its target on
each.

Round 6
-------

The partition swapped 18,183 cells and the top 44,523. Both levels pass sign-off and every own check (run
``lp_signoff_1``).

============================== ========== ========== ========== ========== ========== ==========
partition                       round 1    round 2    round 3    round 4    round 5    round 6
============================== ========== ========== ========== ========== ========== ==========
cells swapped                   23,270     23,258     23,258     18,520     18,184     18,183
registers kept                  0          0          0          5,440      5,440      5,440
sign-off setup / hold (ps)      not run    not run    +15.8/+7.9 +16.9/+8.2 +16.9/+8.6 +16.9/+8.6
sign-off leakage at TT (mW)     not run    not run    0.0088     0.0206     0.0210     0.0210
============================== ========== ========== ========== ========== ========== ==========

Round 2's first try, with every port kept at its release 1.1 slack, swapped 17,164 cells and was not signed
off, nor was the 18,198 of round 4's second try. The top swapped 45,692 cells in round 4 (45,066 on the router's
extraction), 44,557 in round 5 (sign-off +18.9 ps setup, +8.6 ps hold, 1.587 mW of leakage) and 44,523 in
round 6.

Not tried: swapping the partition's registers while holding the tree's loads (only registers far from the mean
arrival, or the tree's leaf buffers resized), since round 6 met every target with margin on leakage.
