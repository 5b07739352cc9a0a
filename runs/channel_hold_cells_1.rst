Partition hold cells: internal margin and delay cells
=====================================================

The partition carries 1,726 hold buffers (run ``channel_hold_budget_1``), most of them on internal scan links,
where the flow pads every path to its 10 ps hold margin. That record estimated that a smaller margin on
internal paths would free about 800 of them. Two scratch runs of the partition's repair stages tested that
estimate and one other cause, each from the routed layout's clock-tree database of commit ``aed640e``, with
4 threads. Neither changed the repository's flow.

* Margin split: the hold margin was set to 4 ps, and every port's minimum input and output delay was made
  6 ps harder during repair only, so that paths across the boundary kept their 10 ps and internal paths got 4.
* Delay cells: the 10 ps margin as built, with the kit's HB1 to HB4 delay cells allowed in hold repair. The
  platform bars every ``*xp*`` cell, the delay cells among them, so the flow pads with BUFx2 and BUFx4.

Figures are the flow's own at global route, after repair (SS setup, FF hold, both modes):

=============================== =============== ================ ===============
figure                          as built        margin split     delay cells
=============================== =============== ================ ===============
hold cells                      1,726           1,571            1,671
cell types                      1,168 BUFx2,    989 BUFx2,       1,349 HB1,
                                558 BUFx4       582 BUFx4        206 HB2, 116 HB3/4
design area                     4,107 um2       4,097 um2        4,075 um2
worst hold at FF                +10.0 ps        +7.0 ps          +10.0 ps
worst setup at SS (core_clk)    +10.7 ps        +10.0 ps         +14.3 ps
=============================== =============== ================ ===============

The margin split frees 155 cells and 10 um2, not about 800. Most internal links need their padding for the
SDC's 8 ps hold uncertainty and the clock skew between neighbouring flops, not for the flow's margin, so the
earlier estimate was wrong. The split is not adopted: it would give up 6 ps of flat-timing margin for 0.2% of
the partition's area.

The delay cells keep the whole margin, save 32 um2 (0.8% of the partition's cell area) and leave 3.6 ps more
setup slack, whose cause was not analysed. They were taken no further than global route: detailed routing, DRC and sign-off were not run with them, and the reason that the platform bars
``*xp*`` cells was not looked into. They are a candidate for a release after 1.0, judged then on a whole
sign-off of both levels.

Not measured: leakage of either variant, and the top, whose own hold cells sit mostly on the SRAM inputs.
