Static IR drop at the bumps, first estimate
===========================================

Fed over every M9 strap, as the sign-off command does by default, the top dropped well under 1%, which shows
little. ``make ir-estimate`` feeds each level where its supply really enters: the top at a 40 um checkerboard
of VDD and VSS bumps (20 um pads, each feeding the M9 straps of its net under it at three points), each
partition at the top's M5-to-M6 vias on its straps. It runs the place-and-route tool's static analysis with the
workload's activity at SS, each SRAM at 4 mW, each partition at its highest full-load power, and M8 and M9 at
0.4 ohm a square.

============== ============= ================== ==================
level          limit          placed VDD / VSS   routed VDD / VSS
============== ============= ================== ==================
clu_channel    1%             0.56% / 0.48%      0.40% / 0.43%
clu_top        2%             2.43% / 2.95%      2.90% / 3.69%
============== ============= ================== ==================

The partition meets its share. The top does not: the worst drop is in the south-east corner, over bank 3's
SRAMs and the south-edge rows, and with every M9 node fed the drop below M9 is still about 1.5%. A 50 um bump
pitch gives 4.6% and 5.0%. Meeting 2% needs a stronger M8 and M9 mesh (wider straps, or half the 21.6 um pitch)
or denser bumps; that is the next change to the top's power grid. The SRAM figures rest on the 4 mW that the
specification assumes, so the top's drop is an estimate. Sign-off's own IR check now uses the same feed points.
