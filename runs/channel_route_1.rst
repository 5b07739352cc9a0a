Partition routed, first sign-off
================================

The partition was taken from the tree through global route, detailed route, fill, the final database, the GDS
merge and the views. Global routing on M2 to M5 (clock M4 and M5) finished without overflow; four gcell edges
exceeded only the adjusted capacity. Detailed routing ended with no violation after five iterations, and the
antenna check found nothing. The flow's own timing on extracted wires:

========= ======= ========== ======== ========
scene     check   worst (ps) TNS (ps) failing
========= ======= ========== ======== ========
func_ss   setup   +3.9       0        0
func_ss   hold    +8.8       0        0
func_ff   hold    -2.4       -42.1    29
========= ======= ========== ======== ========

Sign-off (full run) failed on two items that belong to the layout::

    FAIL  electrical   fail port_buffers: 28 ports meet logic with no buffer or pad between:
                       bkq_grant, bkr_valid, cfg_valid, core_rst_n, fch_ready and 23 more
    FAIL  slack        fail setup/func/SS: -0.002646 ns (at least 0), bkq_grant to
                       u_request.bkq_bucket_q[14]$_DFFE_PP_/D; 13 of 10910 endpoints miss

Placement, grid, routing, DRC, LVS, clocks (clock-pin slew 38.9 ps at TT, skew 15.2 ps), sdc, constrained and
exceptions passed. Hold passed at every corner (+5.4 ps worst, FF).

Diagnosis
---------

* Port buffers. Inputs that fan out straight into logic had no buffer of their own. Those that passed had one
  only because hold repair happened to put it there.
* Grant setup. Sign-off reads each corner in a run of its own, so the register that a port budget counts
  from is the one nearest that corner's mean arrival. The flow times all four scenes together and takes one
  register for all of them. On this layout sign-off's reference sat about 6 ps later in the tree at SS
  (``u_config.g_seed[22].row_a_q[6]``, 234.2 ps) than the flow's (``u_config.rdata_q[11]``, 228.3 ps), and
  about 6 ps later at FF too. The grant path lost those 6 ps of setup and gained them in hold; the capture
  clocks agreed within 2 ps. The flow's hold repair had spent all of the grant's setup slack on a hold margin
  that sign-off did not need.

Fix
---

* ``buffer_ports -inputs`` before the tree (226 input buffers).
* Hold repair keeps 7 ps of setup slack (``HOLD_SETUP_MARGIN``) instead of none.

The result is in the next record.

Not checked here: the bench, coverage, mutants, gate simulation, crossings, power and drop failed on causes
outside the layout (see the sign-off record).
