Partition repair after the clock tree
=====================================

After the tree the constraints are read again with ``::clock_tree_built`` set, so that port budgets follow the
mean clock arrival. Setup and hold are then repaired with both modes (func and shift) at SS and FF loaded
together, with a setup margin of 10 ps and a hold margin of 10 ps. The hold margin covers the 4 to 6 ps by which
a block's hold reads worse in flat timing with the top.

First run
---------

Hold repair was also held to the 10 ps setup margin. It added 1,559 hold buffers (3.2% of area) and stopped
with 23 endpoints short, the worst at -10.9 ps (``u_request.bkq_bucket_q[2]``). The repair reported that the
padding those endpoints needed would take setup slack it was not allowed to spend.

Every endpoint left is a boundary request register loaded through ``bkq_grant``, the allocator's grant that
comes back in the same cycle (690 ps input delay, 0 ps minimum). The path is short: the port, an OR2 and an INVx8
that drives 30 AO32 enable muxes. Its window is narrow because both derates are paid twice, once on the
reference register of the port budget and once on the capturing register behind the channel gate:

* setup at SS: 888.8 - 690 - 25 - 22 (setup) - 29 (capture early against reference late) leaves 122 ps for the
  path, which takes 89 ps;
* hold at FF: 7 (hold) + 8 + 29 (capture late against reference early) needs 44 ps, and the path takes 33.5 ps.

A buffer costs about 1.7 times at SS what it gives at FF, so the 11 ps missing at FF cost about 19 ps at SS.

Second run
----------

Hold repair was allowed to spend setup slack down to 0 (no setup margin on the hold pass). The grant endpoints
moved to -3.3 ps at FF and setup to +2.1 ps at SS; the rest of the design met both with margin.

========= ======= ========== ========== ========
scene     check   run 1 (ps) run 2 (ps) failing
========= ======= ========== ========== ========
func_ss   setup   +10.0      +2.1       0
func_ff   hold    -10.9      -3.3       29
func_ss   hold    -5.8       +8.9       0
shift_ff  hold    -10.9      -3.3       29
========= ======= ========== ========== ========

Still open: the grant window is nearly used up at these budgets. The per-endpoint figures after global routing
range from +3.4 to +18 ps of setup at SS against -3.6 to -5.9 ps of hold at FF, so four or five endpoints
cannot be closed by padding alone.
