Release 1.4: area and power recovery rounds
===========================================

The recovery stage of release 1.4 (specification, Area and power recovery) on release 1.3's final databases,
``make ar`` at 8 threads, the partition first and the top on the recovered partition's views. Each level's
stage takes 1.5 minutes in the partition and about 8 in the top, with its extractions, the ECO by flavour and
the routed check. Figures are the stage's own: "estimate" is its timing with the changed nets on the timer's
estimate, "routed" that of the routed result on both new extractions after the ECO by flavour
(``reports/recover_verify.txt``), worst setup at SS and hold at FF over both modes.

Census before the stage
-----------------------

``make hold-census``, each buffer classed by the worst hold path through it (buffers / endpoints / um2).
Release 1.2's top holds 52,533 cells (sign-off's ``synth_cells`` of ``clu_top_lp``, whose netlist is the
routed release 1.1 top that the swap kept cell for cell).

================================================  ===================  ====================  =====================
class                                             release 1.2 top      release 1.3 top       release 1.3 partition
================================================  ===================  ====================  =====================
boundary input to register                        1,996 / 411 / 176    2,060 / 415 / 174     452 / 159 / 41.3
scan input port to scan input                     21 / 5 / 1.8         6 / 2 / 0.4           6 / 3 / 0.6
register to register, data, shared leaf           16 / 15 / 1.4        72 / 68 / 6.4         0
register to register, data, separate leaves       1,890 / 1,009 / 158  3,077 / 1,190 / 252   1 / 1 / 0.1
register to register, scan link, shared leaf      3 / 1 / 0.2          4,656 / 4,534 / 341   0
register to register, scan link, separate leaves  4,494 / 2,124 / 400  409 / 350 / 32.3      72 / 72 / 5.3
register to output                                174 / 116 / 14.1     277 / 121 / 20.8      17 / 17 / 1.2
all                                               8,594 / 3,681 / 751  10,557 / 6,680 / 828  548 / 252 / 48.6
================================================  ===================  ====================  =====================

Release 1.2's partition had 1,726 (1,182 on scan links between leaves). The grade's ordering of the chains by
clock leaf moved the top's scan links within one leaf, where launch and capture share their clock path, but its
hold repair still padded them to its 22 ps margin on the router's extraction alone.

Rounds
------

=====  ==========================================================  ==============================  ==============================
round  what changed                                                partition                       top
=====  ==========================================================  ==============================  ==============================
1      first stage: sizing to the smallest area of each kind,      70 removed, 1,819 resized,      \-
       port paths kept                                             4,047.8 to 3,969.4 um2; routed
                                                                   +22.1 / +10.5 ps; sign-off:
                                                                   637 cells moved
2      the top, as round 1                                         as round 1                      5,648 removed, 7,358 resized;
                                                                                                   estimate setup 19.2 ps, the
                                                                                                   stage stopped
3      a resized cell keeps the lower left corner of its box;      as round 1                      estimate 19.8 ps; the routing
       setup paths under target give back their resized cells;                                     part crashed on a net deleted
       stop only under the sign-off guards on the estimate                                         in a chain of buffers, which
                                                                                                   then leaves the list of nets
                                                                                                   to route
4      review rows A2 to A9: one drive down and none barred by     70 removed, 328 resized,        5,648 removed, 4,181 resized,
       the level, dont_touch kept, port paths' side loads kept,    4,033.6 um2; routed +21.9 /     6,042.9 um2; routed +22.5 /
       the driver's other loads and slew checked, RVT fillers in   +10.5 ps, 13 cells raised;      +8.8 ps, 24 raised
       the fill list, every net with new wiring counted, routed    sign-off leakage 0.013266 mW,
       check at 16 / 7 ps                                          over release 1.3's
5      the ECO by flavour raises only paths under 18 ps; the       211 removed, 328 resized,       5,648 removed, 4,180 resized,
       partition's input-side hold buffers tried                   4,021.4 um2; routed +19.8 /     6,043.0 um2; routed +19.2 /
                                                                   +9.8 ps, none raised            +8.8 ps, none raised
=====  ==========================================================  ==============================  ==============================

Round 1 counted 637 cells moved at sign-off: a flipped cell (orientations S and FN) keeps its origin at the far
corner of its box, so a narrower master shifted it by the change in width. Round 2's estimate put a top path
at 19.2 ps after sizing, and the stage stopped. The give-back of round 3 found no resized cell on it, and the routed timing showed the
path (``u_axi.write_bucket_q[0]`` to ``u_axi.u_w_fifo.storage_entry[1].data_q[61]``) at 19.2 ps with none of
its cells changed and its nets' pins the same, so the routing around it costs those 1.8 ps. Round 4 applied
the review of the plan (review rows A1 to A10). The first sizing had put 1,805 of the partition's candidates on
``xp`` drives, which the level's repair bars. With the level's own drives the partition resizes 328 cells and the
top 4,181. In round 4 the ECO by flavour raised 13 partition cells from RVT to LVT for paths at 20 to 21 ps, and
the partition's leakage at TT read 0.013266 mW at sign-off against release 1.3's 0.013224 mW. Round 5 lets the
ECO raise only under 18 ps, since the stage's routed timing and sign-off agreed within 1 ps, and tries the
partition's hold buffers between its inputs and first registers against its own minimum input delays.

Round 5 (working build)
-----------------------

What the stage did (``reports/recover.txt`` of each level)::

    partition  kept: clock network 367, reset trees 17, port paths 3,612 cells; 459 input-side buffers tried
               hold buffers removed: 211; kept: hold 320
               cells resized: 328; nets rerouted: 1,473 (1,262 with new wiring, 7 of them clock nets, and 211
               deleted with their buffers); fill cells added: 1,122
    top        kept: clock network 718, reset trees 56, port paths 6,067, logic before macro inputs 10,223
               hold buffers removed: 5,648; kept: before a macro input 2,463, hold 43
               cells resized: 4,180; nets rerouted: 18,476 (12,828 with new wiring, 11 of them clock nets, and
               5,648 deleted with their buffers); fill cells added: 22,475

Removed hold buffers by their class in release 1.3's census, and resized cells by kind:

=================================================== ============ ============
class                                               partition    top
=================================================== ============ ============
boundary input to register                          137          0
scan input port to scan input                       3            0
register to register, data, shared leaf             0            10
register to register, data, separate leaves         1            684
register to register, scan link, shared leaf        0            4,589
register to register, scan link, separate leaves    70           365
all removed                                         211          5,648
resized, buffers / inverters / other                150 / 147 /  3,396 / 418 /
                                                    31           366
=================================================== ============ ============

Census after the stage (``make hold-census-1-4``):

================================================  ===================  =====================
class                                             release 1.4 top      release 1.4 partition
================================================  ===================  =====================
boundary input to register                        2,064 / 415 / 175    315 / 150 / 29.4
scan input port to scan input                     6 / 2 / 0.4          3 / 2 / 0.3
register to register, data, shared leaf           58 / 55 / 5.3        0
register to register, data, separate leaves       2,397 / 794 / 197    0
register to register, scan link, shared leaf      65 / 37 / 5.6        0
register to register, scan link, separate leaves  42 / 36 / 3.2        2 / 2 / 0.2
register to output                                277 / 121 / 20.8     17 / 17 / 1.2
all                                               4,909 / 1,460 / 407  337 / 171 / 31.1
================================================  ===================  =====================

The census classes a buffer by its worst path, so a few kept buffers change class when a neighbour goes.
Of the top's remaining data buffers, 2,383 lie before the SRAMs' write data and address pins, whose hold check
is the SRAM view's typical-only 50 ps (review row A4), and were not tried.

Slack at SS (setup) and FF (hold) by endpoint, on the worse of the two extractions, before the stage (release
1.3's layout) and after it (routed, after the ECO by flavour):

=========== ========== ========== ========== ========== ========== ========== ========== ==========
slack (ps)  part.      part.      part.      part.      top        top        top        top
            setup      setup      hold       hold       setup      setup      hold       hold
            before     after      before     after      before     after      before     after
=========== ========== ========== ========== ========== ========== ========== ========== ==========
7 .. 10     0          0          0          3          0          0          0          3
10 .. 16    0          0          22         160        0          0          0          347
16 .. 20    0          1          119        165        0          2          1          810
20 .. 30    108        100        3,719      3,590      241        116        702        4,680
30 .. 50    635        744        4,538      4,485      1,286      1,665      8,310      3,706
50 .. 100   1,620      1,606      2,367      2,356      1,556      1,688      4,748      4,203
100 .. 200  2,042      1,955      287        293        1,617      1,311      1,739      1,747
200 .. 500  918        917        0          0          3,078      3,005      180        184
>= 500      5,740      5,740      0          0          7,930      7,921      0          0
=========== ========== ========== ========== ========== ========== ========== ========== ==========

Worst paths after the stage (routed, both extractions)::

    partition  setup +19.8 ps  u_result.cmp_hit_q$_DFF_P_/D
    partition  hold  +9.8 ps   u_result.resp_slot_key_q[83]$_DFF_P_/D
    top        setup +19.2 ps  u_axi.write_bucket_q[0] -> u_axi.u_w_fifo.storage_entry[1].data_q[61]/D
    top        hold  +8.8 ps   u_insert.clean_state_q[1]$_SDFF_PP0_/SI (a scan link whose buffer went)
    flat       core_clk setup +19.2 ps at SS, hold +10.8 ps at FF (make ar-checks-only AR_CHECKS=flat-timing)

Pictures
--------

``make ar-pictures`` draws both levels by flavour and the removed and resized cells of each level in
``doc/images/ar/``. In the top the removed buffers crowd into the shared logic south of the centre, between the
SRAM groups, and along the row of partitions, where the scan chains of the xbar and the insert engine run
within their leaves.

Hold repair of a later re-implementation
----------------------------------------

The top's hold repair kept a 22 ps margin on the router's extraction so that the hand-off's extraction, which
reads some hold paths shorter, would still leave +7 ps at sign-off. The stage shows that, timed on the worse
of both extractions, 4,954 of the 5,065 scan-link buffers and 694 of the 3,149 data buffers were not needed for
10 ps of hold, and the routed result keeps +8.8 ps. A re-implementation of the grade would take, in the top's
settings, the partition's hold margin of 13 ps (``HOLD_MARGIN``) for register-to-register paths, with the
repair timed on both extractions, keep the 45 ps on the insert command inputs (``INPUT_HOLD_MARGIN``) and
keep 22 ps only on the paths into the SRAMs and the partitions. This was not built, since release 1.3 must keep
its digests.

Not done
--------

* Holding every net but the changed ones as special wiring while routing (review row A5) was not tried, so the
  router moved 7 clock nets in the partition and 11 in the top. The clock report reads core_clk 426.8 / 86.5 ps
  against release 1.3's 427.7 / 87.7 ps.
* The partition's 17 buffers before its outputs and the top's buffers on port paths and before macro inputs
  were not tried (specification, Hold buffers).
* A removed buffer whose path misses after routing is not put back: the routed check stops the stage instead.
