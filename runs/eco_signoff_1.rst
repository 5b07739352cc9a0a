Sign-off of the release 1.1 ECO levels
======================================

Whole ``signoff run --record`` of both ECO configurations on the working build of the ECO, partition first, on
commit ``3e5eda4`` with the ECO stage's later rounds (run ``eco_layout_1``) and the fab_rst_n port budget added
to the top's configuration afterwards.

The partition's first run failed ``electrical:port_buffers``: the ECO's cone read ``core_rst_n`` and
``req_valid`` ahead of their port buffers::

    FAIL  electrical   12 of 13 items passed, 121 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, req_valid

The ECO stage now reads a port's buffered net, and the second run passed::

    SIGNOFF PASS clu_channel_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top's run failed one item: the ECO's constraints give ``fab_rst_n`` an input delay on ``fab_clk``, which no
``[[timing.port]]`` entry of the configuration covered::

    FAIL  sdc          24 of 25 items passed, 1164 s
            fail input_delay/func: fab_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns against the mean clock arrival at SS)
    SIGNOFF FAIL clu_top_eco (not signed off): 29 passed; failed: sdc; not applicable: antenna, rebuilt, faults, record

The configuration now states the budget (``input_ns = [0.0, 0.500]``, that of the AHB inputs, with its reason),
and ``--only sdc,bench`` then passed.

========================== ================== ================== ================== ==================
figure                     partition 1.0      partition 1.1      top 1.0            top 1.1
========================== ================== ================== ================== ==================
setup, SS                  +17.0 ps           +16.9 ps           +56.3 ps           +50.0 ps
hold, FF                   +8.9 ps            +8.9 ps            +7.3 ps            +7.3 ps
cell area                  4,080 um2          4,082 um2          6,738 um2          6,745 um2
power, TT (estimate)       7.55 mW            7.55 mW            128.34 mW          128.64 mW
static IR drop             0.21%              0.21%              1.28%              1.28%
cells added / removed      -                  22 / 3             -                  118 / 47
cells moved / resized      -                  0 / 0              -                  0 / 0
nets rerouted              -                  42                 -                  276
mutants, all / control     -                  100% / 95%         -                  96.7% / 90%
========================== ================== ================== ================== ==================

The top's worst setup path at SS is now the release of ``fab_rst_n`` into the core side's reset synchronizer, under the
fab-to-core bound (+50.0 ps), ahead of the insert command's
input budget (+53.6 ps, +56.3 ps in release 1.0). Surviving mutants: partition 106 (an extra FIFO entry
write, listed since release 1.0); top 3, 97 and 109 (the last two listed since release 1.0). Two got better
tests in the bench of the release:

- The partition's mutant 99 (a miss-table entry's drain flag stuck in ``drain_q & host_abort``) survived the
  first run and was caught by the second, since the old check caught it only when entry 10 was in the bank
  pipeline as the fab reset came. The bench now frees one entry and times a fab reset from a result, which caught
  the mutant at all 24 reset times tried (``test=reset_fab``).
- The top's mutant 3 (node 91 of the retry pick tree stuck at 0 in ``any[2*node+1] | any[2*node+2]``) leaves
  entry 28 unpicked when it alone waits for a retry, so its lookup never gets a result. Every move race of the
  bench released all 37 entries together. The bench now fills exactly 29 entries behind a move
  (``test=insert``); with it the mutant fails (``channel 1 ends with 1 requests unanswered``) and the twelve runs
  pass without it.
