Port band for the north-edge buffers
====================================

Sign-off of the routed top (``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``) passed
every layout check but one electrical item::

    fail port_buffers: 20 ports meet logic with no buffer or pad between: port_rst_n0, port_rst_n1,
    port_rst_n2, port_rst_n3, req0_ready and 15 more

Diagnosis
---------

The 280 north signal ports (``port_rst_n``, ``req``, ``res`` of four channels) meet only partition pins. The
partitions stood against the core's north edge, and their band had no rows, so stage 10 left these ports
without a port buffer. Sign-off counts a port whose net meets a partition pin as unbuffered. 260 of the ports
passed by chance: hold repair had padded the ``req`` inputs and some ``res`` outputs, and repair had buffered
a few others, but the legalizer moved every one of those cells into the middle band below the partitions. Each
such net ran from the north edge, over its partition on M6 and M7, to a buffer 72 um south and back up to the
partition pin, 142 um of wire on average. The 20 failing ports are the ones that got no cell at all.

Fix
---

- flow/clu_top.macros.tcl places the partitions four rows and their 2 um halo below the core's north edge
  (y = 124.704 um, 3.07 um lower), cuts rows only from the partitions' band and halo, and puts a soft
  placement blockage over the four rows, so that global placement spreads no logic there while repair and
  legalization may use them. The taps are placed on these rows like any other (25 um checkerboard). The
  setting is ``PORT_BAND_ROWS`` in flow/clu_top.cfg.tcl.
- flow/trunk_repair.tcl gives every port that switches a buffer, including ports that meet only partition
  pins, and places it on the row nearest its pin, found by query over the rows. Clock ports still feed their
  trees unbuffered. 631 port buffers, 272 of them at the north. Eight north outputs (``res_tag[6]`` and
  ``res_tag[7]`` of each channel) already had one repair buffer in the band and keep it.
- scripts/check_floorplan.tcl takes the partitions' distance from the die's north edge from its targets
  (``north_gap``, 4.5 um for the top) in place of a fixed 2 um.
- The plan's floorplan table and the integration notes give the port band.

The trunk needed no change, since its buffers are placed from the partition pins by query. Its branches to
the partition pins are 3 um shorter and met the gates' arrival without the pad buffer that each had before,
so the partition pins see the clock about 18 ps earlier and the whole domain's skew fell.

Results
-------

``make final-clu_top``, ``floorplan-check-clu_top``, ``clock-report`` and ``flat-timing``, then
``signoff run signoff/clu_top.toml --only placement,macros,grid,routing,slack,clocks,electrical,sdc,constrained,exceptions -j 4``,
which passed all ten checks (SIGNOFF PARTIAL, 10 passed)::

    PASS  electrical   13 of 13 items passed, 556 s
    PASS  slack        42 of 42 items passed, 559 s
    PASS  routing      6 of 6 items passed, 1142 s

Before is the build of 00:03 and its full sign-off, which failed on the same 20 ports and passed drc, lvs,
ir and every other layout check. The change was first built and signed off in a separate build folder, and
the rebuilt top is identical to that trial.

============================================= ================ ================
figure                                        before           port band
============================================= ================ ================
sign-off port_buffers                         20 ports fail    pass
wire per north port, mean / worst (um)        142.4 / 161.6    5.7 / 6.4
cells on north-port nets, where               885, middle band 1,198, port band
worst x offset, north pin to its first cell   (72 um south)    0.26 um
signal wire, total / M7 (um)                  667,180 / 74,875 634,745 / 39,065
sign-off setup, worst of all corners (ps)     +60.4            +70.7
sign-off hold, worst of all corners (ps)      +9.1             +8.0
flat func SS, core_clk setup (ps)             +50.2            +58.0
flat func FF, core_clk hold (ps)              +8.8             +8.2
flat func SS, set_max_delay group (ps)        +483.1           +255.8
core_clk insertion, derated (ps)              407.9            392.0
core_clk skew, whole domain, derated (ps)     83.4             79.3
utilization after placement                   53.1 %           53.1 %
middle band, rows between halos (um)          38.7             35.6
cell area, sign-off (um2)                     6,508            6,564
============================================= ================ ================

The 1,198 cells on the north-port nets are the 280 port buffers and 918 hold and repair buffers, all in the
port band. The ``req`` inputs still need about 80 ps of hold padding at FF, because the partition's view asks
about 87 ps at its ``req`` pins. The floorplan check passes every item (partitions 4.30 um from the die's north
edge, no row or cell within 2 um of a macro). The clock report passes (core 392.0 ps and 79.3 ps against 595
and 100; fab 186.9 and 40.4; port clocks 132.2 and 24.3). Flat timing passes in both modes at SS and FF.

The set_max_delay group lost 227 ps: its worst path is now ``core_rst_n`` to ``u_chan3``'s reset
synchronizer, through 17 buffers that repair strung along the net (633 ps against 888.8 ps). It passes, and
the reset net is left as repair built it.

Not run on the new layout: drc, lvs, power, ir, antenna and the logic checks. The partitions now sit 3.07 um
lower, so the top's M6 straps cross them at other heights: the feed points of the partition's IR check, taken
from the top's vias over its straps, must be written again from the new layout (VDD now starts at y = 1.473 um
in the partition, not 3.801 um). The top's own bump points are unchanged.
