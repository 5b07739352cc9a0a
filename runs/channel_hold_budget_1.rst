Partition minimum input budgets from the top's real paths
=========================================================

The partition signed off with +0.1 ps of hold at FF (channel_signoff_9), on ``bkq_grant`` into the request
registers' load enable. Every partition input had ``-min 0``, so its earliest arrival was taken at the mean
clock arrival of the partition's registers. The grant also has the tightest setup of the partition (690 ps of
the 888.8 ps period go to the top), so the flow's hold repair could not pad it: in channel_route_4 it left
10 endpoints at -3.4 ps at FF, and sign-off, which reads each corner alone, read +0.1 ps.

Cause
-----

A minimum of 0 says the top may deliver a signal at the same instant as the partition's own clock edge. The
routed top never does. ``make boundary-budgets`` (``scripts/boundary_budgets.tcl``) reads both routed netlists
with their parasitics at FF, as flat timing does, and gives each group of partition inputs its earliest arrival
against that copy's mean clock arrival, over the four copies. On the layout of ``88942f9``::

    group        clock      min_ps     max_ps   bits   unread  earliest at
    req_valid    port         58.2       58.3      4        0  u_chan3/req_valid
    req_id_tag   port         60.7       96.8    128        0  u_chan3/req_id[2]
    bkq_grant    core         85.1      121.2      4        0  u_chan1/bkq_grant
    bkr          core         17.1      238.0    440      112  u_chan1/bkr_data[113]
    cfg          core         27.4      270.8    128       40  u_chan0/cfg_wdata[16]

The grant comes from the allocator 85 ps after the partition's mean edge at the earliest. The bank responses
(``bkr_*``) come only 17 ps after it, because the crossbar's response registers hang on the bank array's branch
of the trunk, 23 ps ahead of the partitions' mean.

Fix
---

Each minimum input delay is now the measured earliest arrival less 15 ps for a rebuilt layout, rounded down to
5 ps: 40 ps for the port request, 70 for the grant and ``mv_*``, 0 for ``bkr_*``, 10 for ``cfg_*``, 25 for
``gate_force`` and ``idle_limit``, 35 for ``fch_ready``, 45 for ``run_enable`` and 85 for ``host_abort``. The
shift constraints take the same figures, since the flow repairs hold in both modes and the top's paths are the
same in shift. The sign-off configuration's port entries were raised to match. The top sees the change through
the partition's timing views, whose hold arcs at the pins now carry the partition's own need, and flat timing
checks the two together.

The first rebuilt partition (channel_signoff_10) failed ``electrical``: setup repair had removed the port buffer
of ``core_rst_n``, leaving the pin on the reset synchronizers. The port buffers are now set don't-touch once
they are inserted, and channel_signoff_11 passed.

On the rebuilt top the earliest arrivals were measured again: every group keeps at least 8 ps over its
minimum (``mv_*`` 78.3 ps on the first rebuild and 89.8 ps on the final one, against 70).

Results
-------

==================================== ================================ ================================
figure                               before (layout of 88942f9)       after (layout of aed640e)
==================================== ================================ ================================
partition sign-off setup, SS         +21.2 ps (channel_signoff_9)     +17.0 ps (channel_signoff_11)
partition sign-off hold, FF          +0.1 ps, ``bkq_grant``           +8.9 ps, a scan link in
                                                                      ``u_request``
partition flow hold at FF            -3.4 ps, 10 endpoints            +9.1 ps
flat timing core_clk, SS setup       +64.8 ps (make_signoff_1)        +46.8 ps
flat timing core_clk, FF hold        +8.8 ps                          +7.7 ps
core_clk insertion, skew (derated)   428.2 ps, 88.4 ps                430.9 ps, 95.6 ps
hold buffers in the partition        1,710 (145.4 um2)                1,726 (142.1 um2)
partition cell area (sign-off)       4,084 um2                        4,080 um2
partition power, TT (sign-off)       7.54 mW                          7.55 mW
idle power, SS (``make idle-power``) 15.04% (idle_power_2)            15.18%, 7.94 of 52.31 mW
==================================== ================================ ================================

Where the hold buffers sit
--------------------------

The hold buffers of the layout of ``88942f9`` were classed by the worst hold path through each one, in the
flow's four scenes with the extracted parasitics:

======================================= ======= ========== ========================
class                                   buffers area, um2  leakage TT / SS, nW
======================================= ======= ========== ========================
boundary input to register              507     50.3       1,139 / 10,946
scan input port to scan input           9       0.9        19 / 184
register to register, data              23      1.7        32 / 306
register to register, scan link         1,160   91.7       1,802 / 17,314
register to output (``cfg_rdata``)      11      0.9        17 / 161
all                                     1,710   145.4      3,009 / 28,910
======================================= ======= ========== ========================

They are 6.6% of the partition's cells and of its leakage (45.7 uW at TT, 422.7 uW at SS, from the kit's
Liberty), 3.6% of its area. Of the boundary buffers, 330 are on ``bkr_*``, whose minimum stays at 0, and the
new minimums freed the rest but for about 130. Most buffers are on scan links, where the median link has
+6.0 ps without a buffer and so passes sign-off, but falls short of the flow's 10 ps hold margin. That margin
was set for paths that cross the boundary, where flat timing reads 4 to 6 ps less than the partition alone, and
it pads the partition's internal links too. The rebuilt partition has about the same count, so the fix
recovered about 3 um2 of area and no measurable leakage. A hold margin of 10 ps on boundary paths and a few ps
inside would free about 800 buffers by the same classing; it was not run.

On the rebuilt levels the project's own checks were run in the build folder: scan shift through all 20 chains,
SLVT share (2.6% and 9.9% of the routed cells), flat timing, the clock report and idle power all passed.

Not run
-------

- The hold repair with a smaller margin on internal paths, which the classing above suggests.
- The classing was not repeated on the rebuilt partition; its count comes from the buffers' names.
- Leakage by class rests on the kit's fixed leakage values per cell.
