Static IR drop at the bumps, denser top mesh
============================================

Sign-off's IR check on the top (run ``top_signoff_3``) read 4.09% on VDD and 4.75% on VSS against the 2% limit,
fed at the 40 um bump array. A scratch copy of that layout, with its grid rebuilt and the sign-off's own
instance powers and sheet resistances, gave the same two figures at the same two points, so each change below
was judged on that copy before the top was rebuilt.

The drop was spread over M5 to M9, about 1.3 to 2.6 points a layer on VSS, with vias and rails adding little.
With M8 and M9 straps of 1.6 um at a 21.6 um pitch, a 20 um bump pad covered one strap of its net, and eight
bumps had none of their net under the pad at all, so their current ran along a single thin M9 strap. Each SRAM
draws about 10 mA through three thin M5 straps a net on the narrow tag macro.

========================================================= ============ ============
grid (scratch copy, sign-off's powers)                    VDD          VSS
========================================================= ============ ============
as routed: M8, M9 1.6 um at 21.6 um                       4.09%        4.75%
M8, M9 2.0 um at 6.0 um; core M7 at 10.8 um               1.18%        1.27%
and SRAM M5 straps 0.312 um                               1.17%        1.21%
M8, M9 2.0 um at 6.0 um; SRAM M5 0.312 um; M7 over SRAMs  1.12%        1.18%
========================================================= ============ ============

The last line went into ``flow/clu_top.pdn.tcl``. M8 and M9 carry no signals, so they are filled at the 2 um
maximum width with the 1 um wide-metal space, and every pad now covers three or four straps of its net. The SRAM
macro grid takes 0.312 um M5 straps and M7 straps at 5.4 um over the macros only, so that the core keeps its
M7 for signals (M7's power share rises from 5.1% to 6.9% of the die, all of it over the bank columns). A uniform
M7 at 10.8 um gave about the same drop with twice the M7.

The rebuilt top routed with no overflow and no router violation, and timing held (setup +66.1 ps, hold
+8.8 ps at the flow's last report). The feed points were generated again from the new straps
(``make ir-estimate POWER_STAGE=final`` writes them; 282 VDD and 264 VSS points, from 84 and 81).

Sign-off's IR check alone on the rebuilt top (``signoff run --only ir,grid,power``):

::

    drop/VDD  0.92914 % (at most 2), 6.5 mV at u_chan1 (166.464, 160.614)
    drop/VSS  0.984 % (at most 2), 6.89 mV at u_chan2 (272.304, 160.614)

The worst points moved from bank 3 to the partitions, which the check counts at their own run's 7.539 mW each.
The SRAMs are taken at the specification's 4 mW, so both figures are estimates. The pending row for the top's
IR drop is removed. Not run on the rebuilt top yet: the full DRC deck, which judges the new M7 and M5 shapes.
