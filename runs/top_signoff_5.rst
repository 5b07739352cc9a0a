Top sign-off on the rebuilt layout
==================================

After the partition's whole run passed in the working tree (27 checks, lock included), the top's whole run on
the same layout as the clean checkout's (commit ``88942f9``, the record renewed in ``a87bebc`` and the own
checks mended since) passed::

    SIGNOFF PASS clu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 35 minutes on eight jobs, DRC most of it. Figures from the run:

================================ ====================== ======================
figure                           top_signoff_3          this run
================================ ====================== ======================
setup slack, SS                  +70.7 ps               +73.0 ps
hold slack, FF                   +8.0 ps                +5.3 ps
IR drop at the bumps, VDD / VSS  4.09% / 4.75% (FAIL)   0.93% / 0.98%
power (workload, TT)             101.7 mW               128.2 mW
cell area of the top's own       6,563.8 um2            6,762.8 um2
cells over all levels            n/r                    112,027
coverage, lines / branches       n/r                    99.3% / 99.0%
mutants, all / control           n/r                    30 of 30 / 18 of 20
DRC violations                   0                      0
================================ ====================== ======================

The worst setup path runs from the host-beat register ``u_axi.hb_q`` into the bank array's ``hold_tag``. The
IR figures rest on the SRAMs at 4 mW and are estimates. The sign-off's power figure rose from 101.7 to
128.2 mW at TT; each partition counts with its own run's 7.54 mW, and the rest of the rise was not analysed.
The two surviving control mutants are the B FIFO's clear-handshake shortcut and the timing of a miss ended during
the fab-reset cleanup on channel 2, which no specified behaviour reveals (README, Open).

The power rise from top_signoff_3 was analysed later (run ``power_reconcile_1``): that run counted the
partitions at 0 mW. Like for like, power fell from 133.1 to 128.2 mW with the FIFO and AXI clock gates.
