Idle power, first measurement
=============================

The specification limits standard-cell idle power, with the four channels and the insert engine gated, to 18%
of full load. ``make idle-power`` simulates the layout's own netlists (top and partition) with the testbench's
``test=workload`` and ``test=idle`` runs, dumps each level's nets over the windows that the bench prints
(``FIGURE workload_start_ns`` to ``workload_end_ns``, ``idle_start_ns`` to ``idle_end_ns``), and computes
internal, switching and leakage power of the standard cells at SS, 0.63 V, 100 C, macros left out.
98.0% of the top's pins and 99.4% of each partition's are annotated, every flop and clock gate among them, so a
closed gate's branch counts as stopped.

=========================== ============================ ========== ========= =========
database                    bench windows (ns)           full load  idle      ratio
=========================== ============================ ========== ========= =========
placed (08_detail_place)    4057.8-6720.9, 1480.7-4143.9 46.98 mW   9.19 mW   19.57%
routed (final)              4057.8-6720.9, 1480.7-4143.9 55.06 mW   11.73 mW  21.30%
=========================== ============================ ========== ========= =========

Both miss the limit. Of the placed idle power the top takes 4.8 mW, and ``u_axi`` alone 3.0 mW: the storage of
its R FIFO (1.25 mW), AR FIFO (0.58 mW) and W FIFO (0.25 mW) is clocked every cycle, on the free branch and on
``fab_clk``, with no gate. Each partition idles at 1.09 mW, and leakage is 2.3 mW placed and 3.2 mW routed.

The fix is in the RTL: write-enable clock gates on the asynchronous FIFOs' storage, as the seed rows already
have, which would bring the placed ratio to about 15% by the same figures (an estimate, not run). It changes
both levels and their clock trees, so it was not made in this pass, and the item stands in the pending list.
The ratio at TT was not computed.
