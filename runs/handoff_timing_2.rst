Top timed from the hand-off of the release layout
=================================================

``make handoff`` and ``make handoff-timing`` on the release layout (the build of ``04b4b97``, the same top
DEF as run ``make_signoff_3``). The first try stopped on two timer warnings::

    Warning 101: integration_timing.tcl line 1, object 'NULL' not found.
    Warning 361: integration_timing.tcl line 1, net 'NULL' not found.

The release top leaves the carry output of one adder cell (``_35382_/CON``) without a net. The timer lists it
among the drivers without parasitics, and the script's look-up of that driver's loads asked for a net that
does not exist. The script now skips a driver pin that has no net, since it loads nothing, and the run passed.
``make signoff`` now runs the hand-off timing too, with a bad case: a copy of the hand-off whose top SPEF lacks
20 nets must stop with ``no parasitics for 20 loaded drivers``, and does (``make handoff-timing-test``).

========= ================ ================================ ==============================
group     check, corner    sign-off (run top_release_1)     hand-off alone
========= ================ ================================ ==============================
core_clk  setup, SS        +56.3 ps                         +39.6 ps
fab_clk   setup, SS                                         +124.4 ps
core_clk  hold, FF         +7.3 ps                          +9.1 ps
fab_clk   hold, FF                                          +10.7 ps
port_clkN hold, FF         +11.0 ps                         +11.2 to +11.5 ps
========= ================ ================================ ==============================

The worst setup path is the same in both, from ``ins_cmd_valid`` into ``u_insert.cmd_src_q[2]``, but the
hand-off reads it 16.7 ps worse, against 3.3 ps on the earlier layout (run ``handoff_timing_1``). The input's
budget of 355 ps counts from a reference register at the mean clock arrival. The hand-off SDC is written on the
flow's SPEF, where the core_clk tree arrives about 25 ps later than on sign-off's extraction, and it picks a
bank-array register (``u_xbar.rsp_data[339]``, 408.3 ps late-derated in the hand-off run); sign-off picks an
insert-engine register (``u_insert.inv_bucket_q[17]``) on its own extraction. Flat timing on the flow's SPEF
reads +39.1 ps on the same path class. Hold from the hand-off is 1.8 ps better than sign-off's.

The hand-off therefore times the top within a few ps of sign-off on hold but not on setup, where it is
pessimistic. Handing off parasitics that match sign-off's extraction would close the gap; that was not done,
and the integration notes say so.
