1.25 GHz grade: sign-off of the working build after closure round 15
====================================================================

Both levels of the grade as ``make grade`` builds them at commit ``cb4b1d7`` (round 15 of run
``grade_closure_1``: the grant round trip split 120 / 170 ps, the grant's minimum input delay 55 ps, the
top's partition pins padded alike), 8 threads, signed off by ``signoff run --record`` on their own
configurations ``clu_channel_1250`` and ``clu_top_1250``, which include the locked 1.25 GHz limits unchanged,
the partition first. The top's ``[frozen]`` table holds its ports, pins, pin order and outline to release
1.2's final DEF::

    SIGNOFF PASS clu_channel_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clu_top_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's run took about 9 minutes and the top's about 30. The bench ran at 0.8 ns and passed all 16
runs at each level; the mutant checks passed. Two builds of round 15 from the same files gave byte-identical
final DEFs and GDS (partition ``929453d6``, top ``292911e4``, first digits of the DEF's SHA-256).

Worst paths at sign-off (SS, function mode)::

    partition  +22.3 ps  bkq_grant -> u_request.bkq_bucket_q[1]$_DFFE_PP_/D  (next: bkq_bucket_q[4], [6], [3])
    partition  hold +12.7 ps at FF  u_miss.fch_bucket_q[19] -> u_miss.fch_bucket_q[20] (scan link)
    top        +21.7 ps setup, +16.3 ps hold (sign-off figures; flow and hand-off read the same)
    flat       core_clk +21.0 ps setup at SS, +12.8 ps hold at FF; port_clk3 +27.4 ps at SS

Slack at SS by endpoint after the threshold swap and setup ECO, on the worse of the router's and the hand-off's
extraction (the swap's own report, ``reports/vt_swap.txt`` of each level):

============== ============ ============
slack (ps)     partition    top
============== ============ ============
< 20           0            0
20 .. 30       118          249
30 .. 50       626          1,325
50 .. 75       756          891
75 .. 100      861          643
100 .. 150     1,469        980
150 .. 200     575          671
200 .. 300     723          953
300 .. 500     195          2,067
>= 500         5,740        7,929
============== ============ ============

Figures against release 1.2
---------------------------

=================================== ======================== ========================
figure                              release 1.2              grade, this run
=================================== ======================== ========================
core_clk period                     888.8 ps                 800 ps
partition setup / hold (sign-off)   +16.9 / +8.6 ps          +22.3 / +12.7 ps
top setup / hold (sign-off)         +26.9 / +8.6 ps          +21.7 / +16.3 ps
flat timing, setup SS / hold FF     +25.3 / +8.8 ps          +21.0 / +12.8 ps
partition cells / area (sign-off)   25,874 / 4,082 um2       24,620 / 4,049 um2
top cells / area (sign-off)         \-                       51,795 / 6,588 um2
partition power at TT (sign-off)    7.48 mW                  8.06 mW
partition leakage at TT (sign-off)  0.0210 mW                0.0132 mW
top leakage at TT (sign-off)        1.587 mW                 1.585 mW
leakage, whole block at SS          1,266 uW                 974 uW (estimate from Liberty)
SLVT share, partition / top         0.31% / 2.21%            0.66% / 2.07%
core_clk insertion / skew           426.7 / 91.0 ps          427.7 / 87.7 ps derated
reset windows, port / core / fab    0.61 / 1.03 / 0.53 ns    0.371 / 0.519 / 0.514 ns
hold buffers, partition (scan)      1,726 (1,182)            548 (72)
hold buffers, top (scan)            8,594 (4,497)            10,557 (5,065)
idle power at SS / TT               11.98% / 9.82%           11.27% / 9.65%
static IR at TT (sign-off, est.)    0.21% / 1.28%            0.25% / 1.05%
top power at TT (sign-off, est.)    127.9 mW                 135.6 mW
hand-off alone, setup / hold        +26.9 / +8.6 ps          +21.7 / +16.3 ps
=================================== ======================== ========================

Release 1.2's fab reset window is given as the corrected check measures it (from the pin's own fall). The
static IR figures are sign-off's at TT (release 1.2's from run ``make_signoff_6``); our own estimate at SS
with the bumps as sources (``ir-estimate``) reads 0.62% in the partition (VSS, 3.88 mV) and 1.01% in the top
(VDD, 6.37 mV), against shares of 1% and 2%. The top's power and IR rest on the SRAMs' typical views and are
estimates.

Own checks of the grade on this layout (``make grade-checks-only``, 3 or 4 threads), all passed: clock report
(core_clk 377.2 to 407.3 ps nominal, 339.9 to 427.7 ps derated, 87.7 ps of skew; the four partition pins at
195.7 to 197.2 ps), scan shift through the partition's 4 chains and the top's 20 with 0 wrong bits, the nine
multiplexed registers on their chains, four-state reset, flat timing in both modes at SS and FF, reset
assertion and its test, hit latency 11 core cycles at 0.8 ns, floorplan and channel widths, boundary budgets
(the grant's earliest arrival 72.2 ps against its 55 ps minimum), SLVT share, the hold census and its test,
leakage by flavour beside release 1.2 (whole block -23.1% at SS: the partitions 863 to 591 uW, the top's own
cells 403 to 383 uW), idle power at SS and TT (gate level, 0.8 ns), the static IR estimate, and the top timed
from the hand-off alone, equal to sign-off, and its test.

Not run here: ``signoff run --release`` and the clean ``make signoff`` (run ``make_signoff_7``).
