==================================
CAMBRILS-CLU integration notes
==================================

The locator is one hard block, ``clu_top``, 442 x 201 um, that sits between the four port parsers and the
transport engine on its north edge and the host fabric and connection manager on its south edge, with the
AHB-Lite register port on its west edge. Its ports and registers are specified in the interface specification.
These notes give what the chip must provide around it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - clock
     - period
     - pin
     - what the chip provides
   * - ``core_clk``
     - 888.8 ps
     - south edge, x = 215 um
     - the chip clock, synchronous with the transport engine and the connection manager
   * - ``port_clkN``
     - 1.28 ns
     - north edge, above channel N
     - the clock of port N's MAC path; the four are asynchronous to each other and to everything else
   * - ``fab_clk``
     - 1.0 ns
     - south edge, x = 172 um
     - the host fabric clock that carries AXI4 and AHB-Lite, asynchronous to the others

Every clock must run during reset. In scan shift every clock pin runs at 10 ns.

Inside the block, ``core_clk`` reaches every flop and SRAM clock pin 390 to 430 ps after the pin, nominal at SS,
which is at most 452 ps with the 5% derate against the limit of 595 ps. The chip balances its ``core_clk`` to the
transport engine and the connection manager against this figure. The measured insertion and skew of each region
come from the routed database, in the per-region clock table.

The trunk delivers ``core_clk`` to each partition's ``core_clk`` pin about 170 ps after the block's pin (SS,
nominal), the same for all four. The partition's own tree adds about 230 ps from its pin to its leaves. The
partition's timing views carry that internal latency, so the top is timed with them and, for sign-off, flat
across the hierarchy with each level's parasitics.

A ``port_clkN`` pin lies directly above partition N's ``port_clk`` pin, so its latency to the partition is a few
um of wire. The port tree is inside the partition: at most 595 ps and 80 ps of skew. The ``fab_clk`` tree is the
top's alone: at most 350 ps and 80 ps.

Resets and their order
======================

``core_rst_n``, ``port_rst_n0`` to ``port_rst_n3`` and ``fab_rst_n`` are active low and may be asserted
asynchronously. Each must stay low for at least 8 cycles of its own clock. They may be asserted and released in
any order, alone or together. At power-up all of them are asserted with the clocks running.

After the core reset is released, software must:

1. wait for STATUS.INIT_DONE and STATUS.HOST_QUIET,
2. write ``BASE_LO``, ``BASE_HI`` and all 48 seed rows,
3. set CTRL.LOOKUP_EN.

A core reset clears LOOKUP_EN and the seeds, so these steps follow every core reset, not only the first. A port
reset or a fab reset alone needs no software action.

Host port rule
==============

``fab_rst_n`` must also reset the host's AXI4 port that the locator talks to, and the AHB master. After a fab
reset no beat of a transaction accepted before it may arrive: no R beat, no B response. The locator's fab-reset
cleanup ends every lookup and command that waited on such a transaction, and reuses their IDs afterwards.
The AHB master, reset with ``fab_rst_n`` through its own two-flop synchronizer, starts no address phase before the
third ``fab_clk`` edge after the pin rises, when the locator's AHB front end has left reset.

The locator also relies on one ordering property of the host memory: a read accepted after the BRESP of a write
to the same bytes returns the written data or newer. Reads and writes in flight together may be served in any
order.

What the chip ties or drives
============================

* ``test_mode`` and ``scan_en`` are 0 in function. The chip's test controller drives ``scan_in[19:0]`` and takes
  ``scan_out[19:0]`` in shift. Chain 19 is clocked by ``fab_clk``, chains 4c+3 by ``port_clkc`` and the rest by
  ``core_clk``.
* AXI signals without a port are constant: ARLEN and AWLEN 0, ARSIZE and AWSIZE 4 (16 bytes), ARBURST and AWBURST
  INCR, WLAST 1. The chip's interconnect drives the other address attributes (lock, cache, protection, QoS,
  region, user) with its values for data accesses to host memory. RLAST is ignored.
* ``axi_arid``, ``axi_awid``, ``axi_rid`` and ``axi_bid`` are 10 bits. The interconnect must return the ID it was
  given and may return reads in any order. Up to ``8 * MISS_DEPTH`` reads (256 at the planned depth) can be
  outstanding, and one write.
* AHB-Lite has no HBURST, HPROT or HMASTLOCK port: bursts are taken as single word accesses. ``ahb_hsel`` decodes a
  64 KB window.
* The result ports have no ready: the transport engine must take a ``resN_valid`` pulse in every cycle, one per
  channel.
* Every input is driven, the scan inputs included. None may float.

Port budgets, set in the constraints: ``reqN_`` 510 ps in and out on ``port_clkN``, ``resN_`` 400 ps out on
``core_clk``, ``ins_`` 355 ps in and out on ``core_clk``, ``axi_`` 550 ps and ``ahb_`` 500 ps in and out on
``fab_clk``.

Partition views
===============

``clu_channel`` is hardened once and placed four times (``u_chan0`` to ``u_chan3``, all R0). Its views are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - LEF
     - 98 x 72 um abstract; signal pins on M5 (south and north edges), supply pins on its M5 straps, obstruction
       on M1 to M5
   * - Liberty
     - timing at SS, TT and FF from the routed partition, with the clock latency inside it
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - parasitics
     - SPEF of the routed partition, for flat timing across the hierarchy
   * - GDS
     - merged into the top's GDS
   * - constraints
     - the partition's SDC in ``func`` and ``shift`` modes

The top hands off the same set (GDS, LEF, Liberty, netlist, SPEF and SDC) for the chip.

Floorplan and supply
====================

The block is a 2.19:1 rectangle. The north edge carries each port's request and result pins right above the
partition that serves it. The south edge carries, from west to east, scan, the AXI read channels, ``fab_clk``
and ``fab_rst_n``, the AXI write channels, ``core_clk`` at the centre, ``core_rst_n`` and the insert commands.
The AHB pins are on the west edge at the height of the middle band (y = 89 to 119 um). Every signal pin except
the clocks and the unread inputs is driven, or received, by a buffer of the top placed next to the pin. At the
north edge these buffers stand in four rows between the partitions and the core's edge.

The top routes on M1 to M7, and M8 and M9 carry the supply, with the supply pins on M9. The chip's grid lands on
them. The static IR-drop limit of 3% per rail is shared as 1% inside a partition and 2% at the top, with each
SRAM counted at 4 mW, and the chip's own drop to the block's M9 pins comes on top of that.
