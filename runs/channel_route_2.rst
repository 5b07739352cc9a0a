Partition with port buffers and a kept setup margin
===================================================

After the fixes of the first routed run (input port buffers before the tree, hold repair that keeps 7 ps of
setup slack) the whole partition was rebuilt from the netlist and checked with
``signoff run --only slack,electrical,clocks``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.8888 setup_slack_ns=0.021836 hold_slack_ns=0.001387

================================ ================ ================
figure                           first route      this run
================================ ================ ================
sign-off setup, func SS (ps)     -2.6             +21.8
sign-off hold, func FF (ps)      +5.4             +1.4
ports without a buffer           28               0
flow setup, func SS (ps)         +3.9             +12.7
flow hold, func FF (ps)          -2.4             -2.4
cell area (um2)                  4142             4117
hold buffers                     about 2,040      about 1,560
================================ ================ ================

The worst hold is still the grant (``bkq_grant`` to ``u_request.bkq_toggle_q`` and ``bkq_entry_q``). Every
other input keeps 8 ps of hold at FF and every register-to-register path 10 ps, which covers the 4 to 6 ps by
which flat timing with the top reads worse. The grant's own margin comes from its 0 ps minimum input delay; in
flat timing the allocator's real path replaces that budget.

A second run with 3 ps in place of 7 gave the same database to the byte, so this margin does not bind; the
flow's hold repair gives up on the grant endpoints short of its own 10 ps target. The final equivalence check
of the routed netlist against the RTL (scan enable held at 0, scan outputs left out) passed in 5 s.
