==============================
CAMBRILS-CLU integration notes
==============================

The locator is one hard block, ``clu_top``, 442 x 201 um, with four copies of the hardened channel partition
``clu_channel`` in a row along its north edge. Each port's request and lookup result pins sit on the north edge
right above the partition that serves that port. The host fabric (AXI4), the connection manager (insert
commands), the clock pins and scan are on the south edge, and the AHB-Lite register port is on the west edge.
Ports and registers are specified in the CAMBRILS-CLU interface, and the design in the CAMBRILS-CLU
specification. These notes give what the chip must know and provide around the block.

Every figure names the run that made it. The runs' records and table are kept in ``runs/``.

Release 1.6: one miss-table depth
=================================

Release 1.6 sets the miss-table depth in one place, the RTL package ``clu_config``, which the channels and the
AXI master both read. At the built depth of 37 its logic is release 1.5's: synthesis gives the same netlists
byte for byte, and the routed netlists of both levels are proved equal to its RTL. So release 1.6 keeps
release 1.5's layout, views and hand-off file for file (``build/respin_ar``, ``make respin``, ``make
respin-handoff``), and every figure of release 1.5 below stands. Nothing that the chip sees changes. Release
1.6 is commit ``0a36c24``; its clean ``make signoff`` (run ``make_signoff_11``) signed off both levels and
found their final DEF and GDS equal to release 1.5's.

A chip that needs another depth, from 16 to 48, changes ``MISS_DEPTH`` in ``clu_config`` alone and builds and
signs off both levels again, since the partition's area and the AXI master's record of outstanding reads both
follow it. Up to ``8 * MISS_DEPTH`` reads may then be outstanding (Host port rules, below). Above about 38
entries, with a 400 ns round trip, the R path rather than the depth bounds the misses of four channels
together (specification, Misses and fills).

Release 1.5: three RTL mends
============================

Release 1.5 mends three faults of the RTL that releases 1.1 to 1.4 carry, and is built again from synthesis
by the 1.25 GHz grade's flow with release 1.4's recovery stage after it. Its partition is release 1.4's, file
for file, and its top keeps release 1.4's ports, pins, pin order, outline and power grid, so it takes release
1.4's place in the chip. Its layout is in ``build/respin_ar`` (``make respin``) and its hand-off in
``build/respin_ar/handoff`` (``make respin-handoff``). Release 1.5 is commit ``e7a88b7``. The figures below
are those of its clean ``make signoff`` (run ``make_signoff_10``), equal to the working build's (run
``respin_signoff_1``). What the chip sees differ from release 1.4:

* After a core reset, and at power-up, ``ins_cmd_ready`` stays low until software has set CTRL.LOOKUP_EN, so
  the connection manager's commands wait for the table base, as lookups do (Resets, below).
* The AHB front end sees the core reset one fab_clk edge later, and an access in flight then ends with the
  two-cycle ERROR response one cycle later at most.
* An R beat whose RID names no outstanding read is taken with ``axi_rready`` high and dropped; it reaches no
  bank or channel. The drain after a core reset ends one fab cycle later.
* Timing margins at sign-off: the partition's +22.9 / +10.1 ps as in release 1.4, the top's setup +24.0 ps
  (release 1.4 +21.1) and hold +9.1 ps (+8.7). Flat timing of the top with four partitions: core_clk setup
  +18.4 ps at SS (+19.2) and hold +9.7 ps at FF (+10.8), fab_clk +25.1 ps (+40.1).
* Cells and area: the top's own 48,276 cells and 6,291.6 um2 (46,147 and 6,044.9), with 300 more registers,
  4 more clock gates and 5,053 hold buffers (4,909). Power at TT in sign-off's workload: top 134.75 mW
  (135.23), an estimate on the SRAMs' typical views, and the top's leakage 1.5898 mW (1.5822). Standard-cell
  leakage of the whole block, our estimate from the kit's Liberty (``make respin-leakage``): 998.7 uW at SS
  (938.8), +6.4%, and 108.0 uW at TT (99.2). Idle power, gate level at 0.8 ns: 6.051 mW at SS (6.010) and
  6.374 mW at TT (6.396), 11.53% and 9.84% of full load.
* Clocks: core_clk 325.4 to 415.0 ps derated at SS and 89.6 ps of skew (426.8 and 86.5), fab_clk 238.6 and
  55.3 ps (228.8 and 50.7), port_clk 143.1 and 40.7 ps.
* Reset windows 0.371 / 0.514 / 0.465 ns (port, core, fab), SLVT share 0.66% / 3.46%, and the IR estimate
  0.62% / 1.46% (shares 1% and 2%).
* The top's Liberty views, netlist, SPEF, LEF abstract and GDS are new; the partition's are release 1.4's.

Release 1.4: area and power recovery
====================================

Release 1.4 is release 1.3 with surplus hold buffers removed and cells made one drive smaller on the routed
databases, with the same ports, pins, pin order, outline, clocks, clock trees and reset trees, so it takes
release 1.3's place in the chip unchanged. Its layout is in ``build/ar`` (``make ar``) and its hand-off in
``build/ar/handoff`` (``make ar-handoff``). Release 1.4 is commit ``75a071f``. The figures below are those of its clean ``make signoff``
(run ``make_signoff_8``), equal to the working build's (run ``ar_signoff_1``). What the chip
sees differ from release 1.3:

* Timing margins at sign-off: the partition's setup +22.9 ps (release 1.3 +22.3) and hold +10.1 ps (+12.7),
  the top's setup +21.1 ps (+21.7) and hold +8.7 ps (+16.3). Flat timing of the top with four partitions:
  core_clk setup +19.2 ps at SS (+21.0), hold +10.8 ps at FF (+12.8). Every figure keeps the guards of
  +16 ps and +7 ps.
* The partition's views are new. 211 hold buffers went between its input pins and its first registers, so
  the hold requirement that the views give those pins rises by what each took. Each still holds +10 ps or more
  against the partition's minimum input delays, which stay, and the top delivers the grant 71.5 ps after the
  mean clock arrival against its 55 ps minimum (``make ar-checks-only AR_CHECKS=boundary-budgets``). The
  partition's output paths and their clock-to-output figures are release 1.3's.
* Power at TT in sign-off's workload: partition 8.044 mW (8.058), top 135.23 mW (135.57), an estimate on the
  SRAMs' typical views. Standard-cell leakage of the whole block, our estimate from the kit's Liberty
  (``make ar-leakage``): 938.8 uW at SS (974.2) and 99.2 uW at TT (102.5). Idle power, gate level at 0.8 ns: 6.010 mW at SS
  (6.044) and 6.396 mW at TT (6.399), lower at both levels, which is 11.34% and 9.76% of full load (11.27% and
  9.65%), since full load fell more.
* Cells and area: the partition 24,409 cells and 4,022.1 um2 (24,620 and 4,048.6), the top's own 46,147 and
  6,044.9 um2 (51,795 and 6,587.5). Hold buffers: 337 in the partition and 4,909 in the top (548 and 10,557).
* Clocks: core_clk 340.3 to 426.8 ps derated at SS and 86.5 ps of skew (427.7 and 87.7), fab_clk 228.8 and
  50.7 ps, port_clk 143.1 and 40.7 ps. The trees' cells and sinks are release 1.3's, but the router moved a
  few clock nets around the rerouted ones.
* Reset windows 0.371 / 0.520 / 0.514 ns (port, core, fab), scan chains and their lengths, SLVT share
  (0.70% / 2.37%) and the IR estimate (0.62% / 1.01%) are as in release 1.3 or within a tenth of it.
* The Liberty views, netlists and SPEF of both levels are new; the LEF abstracts and GDS keep release 1.3's
  pins and outline.

Release 1.3: the 1.25 GHz grade
===============================

The 1.25 GHz grade is the same block with ``core_clk`` at 0.8 ns, built again from release 1.1's RTL with
release 1.2's outline, ports, pins and pin order, so that it takes release 1.2's place in the chip. Its
layout is in ``build/grade`` (``make grade``) and its hand-off in ``build/grade/handoff`` (``make
grade-handoff``). Release 1.3 is commit ``87cf984``; the figures below are those of its clean ``make
signoff`` (run ``make_signoff_7``), equal to the working build's (run ``grade_signoff_2``). Release 1.2 stays
the 1.125 GHz grade. What the chip sees differ from release 1.2:

* ``core_clk`` is 0.8 ns. ``port_clk0``..``3``, ``fab_clk``, every top port budget, the scan shift clock and the
  derates stay.
* In function mode the top's scan outputs keep only their hold check, with a whole cycle for setup, since
  nothing samples them there. The shift budgets stay.
* ``fab_rst_n``'s wire to its core-clock synchronizer is bounded by 1.3 ns, the host's 500 ps and one core
  period.
* The partition's budgets at 0.8 ns: ``bkq_`` outputs 655 ps, ``bkq_grant`` 605 ps, the registered boundary
  485 ps in and out, ``res_`` 420 ps; its raw reset wires are bounded at 100 ps. The minimum input delays
  stay but the grant's, 55 ps in place of 70, and the grade's routed top keeps at least 13.1 ps over each
  (``make boundary-budgets``: ``req_valid`` 53.1 ps against 40, the grant 72.2 ps against 55).
* Reset windows (interface specification, Resets) are 0.8 ns from a port or core reset and 1.0 ns from the fab
  reset. The grade measures at most 0.371, 0.519 and 0.514 ns at SS (``make grade-checks
  GRADE_CHECKS=reset-assertion``). Each reset pin reaches the clears that drive outputs by a planned branch of
  its own.
* Clock: the whole core domain reads 339.9 to 427.7 ps derated at SS, 87.7 ps of skew (limits 595 and 100)
  (``make grade-checks GRADE_CHECKS=clock-report``); the four partition pins 195.7 to 197.2 ps nominal. The
  skew varies from layout to layout: builds of the grade read 100.2 to 107.1 ps before the partition pins were
  padded alike (run ``grade_closure_1``).
* Flat timing of the top with four partitions: core clock setup +21.0 ps at SS, hold +12.8 ps at FF.
* Scan: the nine registers of review row E3 are scan cells behind scan multiplexers, in their clock's chains,
  so chains 4c+3 carry 351 cells and the top's chains 1,622 to 1,653. The chains are ordered by clock leaf.
* Standard-cell leakage of the whole block at SS is 974 uW against release 1.2's 1,266 uW, our estimate from
  the kit's Liberty (``make grade-leakage``), since the partition's registers now take RVT too. The SLVT share
  is 0.66% in the partition and 2.07% in the top. Idle power is 11.27% of full load at SS and 9.65% at TT
  (gate level, 0.8 ns), and the top's power at TT in sign-off's workload 135.6 mW, an estimate on the SRAMs'
  typical views.
* Static IR drop, our estimate with the bumps as sources: 0.62% in the partition and 1.01% in the top, against
  shares of 1% and 2% (``make grade-checks GRADE_CHECKS=ir-estimate``).
* The Liberty views, netlists and SPEF are new throughout, and the views read the kit's RVT libraries as
  release 1.2's do.

Changes since release 1.1
=========================

Release 1.2 recovers leakage on the routed databases of release 1.1 (commit ``ea4de8f``). It changes only the
threshold flavour of standard cells, each to the variant with the same footprint, so the placement, every wire,
via and fill shape, the pins, the outline and the function are release 1.1's. Only the threshold implant layers
of the GDS differ, and the chip sees these differences:

* The Liberty views are new: most cells are now RVT, so arcs are slower and leakage is lower. The netlists
  differ in the cells' masters only, and so do the SPEF files, in the masters that they name. The LEF
  abstracts gain the RVT implant layers among their obstructions. The chip's timing must read the kit's RVT
  libraries as well as the LVT and SLVT ones.
* In the top's SDC each port budget counts from the register nearest the mean clock arrival, and that register
  has changed, since the RVT registers moved the mean by a fraction of a ps.
* Clock-tree cells and clock gates keep their flavour. The partition's registers do too, so its trees and
  port budgets stand as they were. The top's registers are mostly RVT now, whose clock pins are 3% smaller,
  which moves the top's register arrivals by 0.2 ps at most (section Insertion delay).
* Cells on the paths by which a reset pin clears a ready or valid keep their flavour, so the reset windows are
  those of release 1.1 (section Resets).
* Leakage falls as the table in section Power gives, and idle power with it.

Changes since release 1.0
=========================

Release 1.1 is a functional ECO on the routed databases of release 1.0 (commit ``ffae533``). It changes only
what the ports do around resets, and keeps the outline, the pins and their order, and every cell and wire that
the change does not name. The chip sees these differences:

* A ready or valid that is low in a reset now falls when the reset pin falls, not at the next clock edge:
  ``reqN_ready`` under ``port_rst_nN`` and ``core_rst_n``, ``ins_cmd_ready`` under ``core_rst_n``, and the AXI
  master's ``awvalid``, ``wvalid``, ``arvalid``, ``bready`` and ``rready`` under ``fab_rst_n``. In release 1.0
  a request offered at the first ``port_clkN`` edge after its reset fell was taken and then dropped.
* ``fab_rst_n`` must now be released synchronously to ``fab_clk`` (section Resets), and the host's AHB master
  no longer needs a reset synchronizer of its own. The AHB front end takes an address phase on the first
  ``fab_clk`` edge after the release and holds it with wait states until it can serve it. In release 1.0 such
  an access was answered OKAY and lost.
* ``axi_bready`` and ``axi_rready`` are now gated by the synchronized fab reset, so they are low in a fab reset.
  In release 1.0 they could be high in it.
* The hand-off's SPEF is now extracted as sign-off extracts it (section Hand-off views and constraints).

The RTL and bench of release 1.1 are those of release 1.0 with the patch in ``eco/``. The ECO's layout stage and
its sign-off are described in the README.

Hand-off views and constraints
==============================

``make respin-handoff`` builds the hand-off of release 1.5 from its databases, one folder a level,
``build/respin_ar/handoff/clu_top/`` and ``build/respin_ar/handoff/clu_channel/`` (``make ar-handoff``,
``grade-handoff``, ``lp-handoff``, ``eco-handoff`` and ``handoff`` build those of releases 1.4 to 1.0). The chip
needs only the top's folder. Each folder contains:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the routed layout. The top's GDS includes the partitions' GDS
   * - LEF
     - abstract of the block (``CLASS BLOCK``, 442 x 201 um) with signal pins on M4 and M5, supply pins on M9 and
       obstruction on M1 to M9
   * - Liberty
     - timing at SS, TT and FF from the routed block, with the clock latency inside the block in its arcs
   * - netlist
     - routed Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics of the routed block, one file a corner, extracted from the routed DEF as the sign-off command
       extracts them (the kit's rules and via resistances). The kit has one set of wire models, so the three
       files are alike
   * - SDC
     - one file a mode, ``func`` and ``shift``

A manifest beside the two folders (``MANIFEST.tsv``) lists every file with its checksum and the
commit that built it.

The chip uses the SDC of the hand-off folder. OpenROAD's ``write_sdc`` writes it from the routed database, so it
holds plain commands and numbers: clocks, uncertainty, derates, case analysis, loads, port delays and the
exceptions. The constraints in ``constraints/`` are for the flow and sign-off only. They source a Tcl file of the
installed sign-off command, which places each port delay at the layout's mean clock arrival, and so they read
only on a machine that has that command.

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L``, the clock pins included, and every output with a
4 fF load. Both SDC files of the hand-off carry the driving cells and the loads. The partition's timing views
are written without the driving cell, so that it is not counted into their arcs.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 26 46

   * - clock
     - period
     - pin (M5)
     - what the chip provides
   * - ``core_clk``
     - 888.8 ps
     - south edge, x = 221.0 um
     - the chip clock, synchronous with the transport engine and the connection manager
   * - ``port_clk0``..``3``
     - 1.28 ns
     - north edge, x = 16.3, 122.3, 228.3 and 334.3 um
     - the clock of port N's MAC path. The four are asynchronous to each other and to the others
   * - ``fab_clk``
     - 1.0 ns
     - south edge, x = 178.0 um
     - the host fabric clock that carries AXI4 and AHB-Lite, asynchronous to the others

Every clock must run while any reset is asserted and afterwards, because most registers reset synchronously and
the clear handshakes between domains need both clocks. In scan shift every clock pin runs at 10 ns.

Insertion delay
---------------

``core_clk`` runs from its pin as a planned trunk to six regional gates, one in each partition, one for the
bank array and one for the insert engine, and to a free-running branch (specification, Clock trunk and
gating). ``make clock-report`` times the routed top and the four routed partitions flat at SS from each clock
pin. Nominal figures are late arrivals without derates. Derated ones take the early arrival with the 5% derate
for the least and the late arrival for the most. The table is from run ``make_signoff_3``, on the release
layout (commit ``04b4b97``).

.. list-table::
   :header-rows: 1
   :widths: 32 10 26 16 16

   * - region (SS)
     - sinks
     - nominal least, mean, most (ps)
     - derated (ps)
     - derated skew (ps)
   * - each channel (``core_clk``)
     - 5,085
     - 373.5, 386.0 to 391.0, 400.4
     - 335.5 to 420.5
     - 79.7 to 80.8
   * - bank array registers
     - 3,423
     - 379.0, 388.1, 400.1
     - 345.1 to 420.1
     - 75.0
   * - bank array SRAM clock pins
     - 12
     - 386.5, 395.6, 406.4
     - 352.6 to 426.7
     - 74.1
   * - insert engine
     - 32
     - 386.6, 386.9, 387.2
     - 355.7 to 406.6
     - 50.9
   * - free branch, local gates included
     - 1,415
     - 375.3, 388.7, 402.7
     - 343.5 to 422.9
     - 79.4
   * - whole ``core_clk`` domain (limits 595 and 100)
     - 25,222
     - 373.5, 388.9, 406.4
     - 335.5 to 426.7
     - 91.2
   * - ``fab_clk`` (limits 350 and 80)
     - 1,659
     - 194.3, 201.0, 206.5
     - 171.6 to 216.9
     - 45.3
   * - ``port_clkN``, each (limits 595 and 80)
     - 353
     - 150.5, 169.7 to 170.1, 178.2
     - 133.0 to 187.1
     - 53.7

Release 1.2 leaves every figure of the table within 0.2 ps: the partitions' trees and registers are
unchanged, and the top's registers, mostly RVT now, load their leaves a little less (bank array registers mean
388.0 ps, ``fab_clk`` 200.8 ps and 45.4 ps of skew, run ``lp_signoff_1``).

The chip balances its ``core_clk`` tree against the mean of the whole domain: the edge must reach the block's
``core_clk`` pin about 389 ps (SS, nominal) before it reaches the registers of the transport engine and the
connection manager. The insert command and lookup result budgets below assume that balance.

Clock-pin slew at TT is 30.6 ps at the top (run ``make_signoff_3``) and 38.3 ps in the partition (run
``channel_signoff_11``), against the sign-off limit of 60 ps for ASAP7.

Port timing
===========

The budgets are those of the specification. Each core_clk and fab_clk port delay counts from the mean arrival of
that clock at the block's own registers, not from the clock pin. In the written SDC this is the clock pin of
one register of the block close to that mean, named by ``-reference_pin``. The top holds no ``port_clkN``
register of its own, since the port clock trees lie inside the partitions, so its ``reqN_`` delays carry no
reference pin and count from the ``port_clkN`` pin.

.. list-table::
   :header-rows: 1
   :widths: 16 11 25 17 17 14

   * - interface
     - clock
     - pins
     - input max / min (ps)
     - output max / min (ps)
     - counted from
   * - ``reqN_``
     - ``port_clkN``
     - north, M5, x = 17.5 to 59.0 um + 106 N
     - 510 / 0
     - 510 / 0 (``reqN_ready``)
     - ``port_clkN`` pin
   * - ``resN_``
     - ``core_clk``
     - north, M5, x = 65.0 to 109.0 um + 106 N
     -
     - 400 / 0
     - ``core_clk`` mean
   * - ``ins_``
     - ``core_clk``
     - south, M5, x = 225.0 to 266.0 um
     - 355 / 0
     - 355 / 0
     - ``core_clk`` mean
   * - ``axi_`` read channels
     - ``fab_clk``
     - south, M5, x = 140.0 to 176.0 um
     - 550 / 0
     - 550 / 0
     - ``fab_clk`` mean
   * - ``axi_`` write channels
     - ``fab_clk``
     - south, M5, x = 181.0 to 218.0 um
     - 550 / 0
     - 550 / 0
     - ``fab_clk`` mean
   * - ``ahb_``
     - ``fab_clk``
     - west, M4, y = 91.0 to 121.0 um
     - 500 / 0
     - 500 / 0
     - ``fab_clk`` mean
   * - ``scan_in``, ``scan_out``
     - the chain's
     - south, M5, x = 131.0 to 138.0 um
     - 300 / 0 in ``func``, 3,000 / 0 in ``shift``
     - as inputs
     - as ``reqN_`` for chains 4c+3, else the mean
   * - ``scan_en``, ``test_mode``
     -
     - south, M5, x = 134.4 and 134.6 um
     - constant in each mode, not timed
     -
     -
   * - resets
     - none
     - next to their clock pins
     - 888.8 from the pin to the synchronizers, no hold check
     -
     -

Positions are the pin centres from the block's lower left corner, set by the pin scripts
(``flow/clu_top.pins.tcl``), and the floorplan check holds every port to its edge.

To move a budget to the clock pin, add the mean arrival of its clock at that corner. An ``ins_`` input must
then arrive at the pin within 718.7 ps (355 + 363.7) of the ``core_clk`` edge at the pin at SS, and must not
change before 223.1 ps after that edge at FF. The mean arrivals below are those that the sign-off command
measures on its own extraction. The flow's flat report above reads the core domain about 25 ps later
(388.9 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - mean arrival at the registers (ps)
     - SS
     - TT
     - FF
     - run
   * - ``core_clk``, top's own registers, from the top's pin
     - 363.7
     - 273.2
     - 223.1
     - ``make_signoff_3``
   * - ``fab_clk``, from the top's pin
     - 194.9
     - 141.0
     - 111.1
     - ``make_signoff_3``
   * - ``core_clk``, partition registers, from the partition's pin
     - 185.1
     - 136.5
     - 109.2
     - ``channel_signoff_11``
   * - ``port_clk``, partition registers, from the partition's pin
     - 162.7
     - 120.7
     - 96.7
     - ``channel_signoff_11``

At every corner the registers on the top's port paths are clocked within 17.0 ps of the mean on ``core_clk``
and 11.5 ps on ``fab_clk`` (run ``make_signoff_3``), and the partition's within 12.4 ps on ``core_clk`` and
18.6 ps on ``port_clk`` (run ``channel_signoff_11``).

For ``reqN_`` the reference is the pin itself, and the partition's port registers are clocked 133.0 to
187.1 ps later (derated, SS, run ``make_signoff_3``). A parser whose register is clocked at the pin's edge
has the full 510 ps. The block pads these inputs for hold against its own later clock, so a change at 0 ps after
the pin's edge is safe.

Every top port meets its budget at SS, TT and FF in both modes (run ``make_signoff_3``). The worst setup of
the top, +56.3 ps at SS, is on a port path, from ``ins_cmd_valid`` to the insert engine's command register. The
worst hold on a top port at FF is +11.0 ps, from ``req2_valid`` to its partition pin. The worst hold of the top
(+7.3 ps at FF, on a scan link from the crossbar into the AXI master's AR FIFO) is inside the block.

Partition budgets
-----------------

The partition is timed against the top's plan, from its own mean arrivals above. Each minimum input delay is
the earliest arrival that the routed top delivers at FF, less 15 ps and rounded down to 5 ps (specification,
Timing budgets). Its port delays are these.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - ports
     - input max / min (ps)
     - output max / min (ps)
     - reason
   * - ``req_`` (``port_clk``, north)
     - 530 / 40
     - 530 / 0 (``req_ready``)
     - the top's 510 and 20 for its port buffer and wire
   * - ``res_`` (``core_clk``, north)
     -
     - 420 / 0
     - the top's 400 and 20
   * - ``bkq_valid``, ``bkq_bucket``, ``bkq_entry``, ``bkq_sel``
     -
     - 720 / 0
     - the grant round trip
   * - ``bkq_grant``
     - 690 / 70
     -
     - the grant round trip
   * - registered boundary (``bkr_``, ``fch_``, ``mv_``, ``cfg_``, ``run_enable``, ``host_abort``,
       ``gate_force``, ``idle_limit``, ``busy``, ``gate_open``)
     - 550 / 0 to 85 (below)
     - 550 / 0
     - 550 ps for the top's side of each register-to-register path
   * - ``scan_in``, ``scan_out``
     - 300 / 0 (``func``)
     - 300 / 0 (``func``)
     - hold check only, since ``scan_en`` is 0

The minimum input delays of the registered boundary are 0 ps for ``bkr_``, 10 ps for ``cfg_``, 25 ps for
``gate_force`` and ``idle_limit``, 35 ps for ``fch_ready``, 45 ps for ``run_enable``, 70 ps for ``mv_`` and
85 ps for ``host_abort``.

Sign-off reads a setup slack of +17.0 ps at SS, on the ``bkq_grant`` input against its budget, and a hold
slack of +8.9 ps at FF, on a scan link inside the request stage (run ``channel_signoff_11``). Flat timing, with
the top's real grant path, reads +9.1 ps of hold at FF for the whole core domain (run
``make_signoff_3``).

Resets
======

``core_rst_n``, ``port_rst_n0``..``3`` and ``fab_rst_n`` are active low. Each is asserted asynchronously and
resets its own domain alone. ``core_rst_n`` and ``port_rst_nN`` are released through a synchronizer in each
domain that they reach. ``fab_rst_n`` must be released synchronously to ``fab_clk``, as AMBA systems release
HRESETn, between 0 and 500 ps after a ``fab_clk`` edge at the pin (the budget of the AHB inputs, which the same
host drives). The AHB front end leaves reset on the next edge, and the rest of the fab domain two edges later,
through its synchronizer. The resets may be asserted
and released in any order and overlap in any way. At power-up all of them must be asserted with the clocks
running. What each does at the ports is given in the interface specification, section Resets, and why 8 cycles
are enough in the specification, section Clocks, resets and modes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - reset
     - shortest assertion
     - held off while asserted
     - first transfer after release
   * - ``port_rst_nN``
     - 8 cycles of ``port_clkN`` (10.24 ns)
     - ``reqN_ready`` low from the fall of the pin, so a request offered on the first edge after it is not
       taken. Unread requests are dropped
     - on the first edge with ``reqN_ready`` high, which rises when the core side has confirmed the FIFO
       clear and RUN is 1
   * - ``core_rst_n``
     - 8 cycles of ``core_clk`` (7.1 ns)
     - every ``reqN_ready`` and ``ins_cmd_ready`` low from the fall of the pin. AHB accesses answered ERROR.
       Lookups and the command in hand are lost with no result or done
     - AHB accesses are answered normally once the fab side sees the release, and with ERROR before.
       Requests and insert commands are taken only after software has set the block up again and set
       LOOKUP_EN (below)
   * - ``fab_rst_n``
     - 8 cycles of ``fab_clk`` (8 ns)
     - the AXI master drives no valid and no ready from the fall of the pin. HREADYOUT is high and HRESP OKAY.
       RUN and ``ins_cmd_ready`` are low while the core side cleans up
     - the AHB master may start an address phase on the first ``fab_clk`` edge after the pin rises. The access
       is held with wait states until the fab and core sides can serve it, and then completes. Lookups and
       commands resume by themselves 32 core cycles after the core side sees the release

Asserted together, the resets need 8 cycles of each one's own clock, so 10.24 ns covers all of them. The
testbench runs every reset alone at its shortest length in mid-traffic, all of them together from a running
state, each in every cycle of a crossing transfer, and an access in the first cycle after each
(``test=reset_port``, ``test=reset_core``, ``test=reset_fab``, ``test=reset_all``). In each of these runs a
request, a command and the AXI master's handshakes are also checked at the first edge after the reset falls, with
the fall at 10%, 50% and 90% of the period after an edge, and an AHB read and write go out on the first
``fab_clk`` edge after a fab reset.

After a core reset, and at power-up, the registers are at their reset values and the block takes neither
requests nor insert commands. Software must:

1. wait for STATUS.INIT_DONE (the tag clear, about 256 core cycles) and STATUS.HOST_QUIET (every host
   transaction from before the reset has been answered),
2. write ``BASE_LO``, ``BASE_HI`` and the 48 seed rows,
3. set CTRL.LOOKUP_EN, which starts lookups and also lets the connection manager's commands in.

``BASE_LO`` and ``BASE_HI`` may be changed only after a core reset, before LOOKUP_EN is set, as in step 2.
Clearing LOOKUP_EN later stops lookups but not commands.

A port reset or a fab reset alone needs no software action, and keeps every register.

Host port rules
===============

The locator reuses an AXI ID as soon as it has no transaction outstanding under it, so the host side must keep
these rules.

* ``fab_rst_n`` must also reset the host's AXI4 port that the locator talks to. After a fab reset no beat of a
  transaction accepted before it may arrive, neither an R beat nor a B response. The locator ends every lookup
  and command that waited on such a transaction and reuses its ID (specification, Fab-reset cleanup).
* After a core reset alone the host must still answer every outstanding read and write. The fab side drops
  those beats, and HOST_QUIET stays low until the last has come (specification, Core reset with host
  transactions outstanding).
* The interconnect returns the ID that it was given, and may return reads in any order. Up to
  ``8 * MISS_DEPTH`` reads, 296 at the built depth of 37 and 384 at the largest allowed depth of 48, and one
  write can be outstanding.
* A read accepted after the BRESP of a write to the same bytes must return the written data or newer. Reads and
  writes in flight together may be served in any order.
* ``fab_rst_n`` is released synchronously to ``fab_clk``, within 500 ps of an edge, and the host's AHB master
  leaves reset with it. Its first address phase may be on the first ``fab_clk`` edge after the pin rises.
* The AHB master must accept ERROR responses during a core reset. An access in flight when a core reset is seen
  ends with ERROR, and a write ended this way may or may not have been performed.

What the chip ties or drives
============================

* ``test_mode`` and ``scan_en`` are 0 in function.
* AXI signals without a port are constant: ARLEN and AWLEN 0, ARSIZE and AWSIZE 4 (16 bytes), ARBURST and AWBURST
  INCR, WLAST 1. The interconnect drives the other address attributes (lock, cache, protection, QoS, region,
  user) with its values for data accesses to host memory. RLAST is not used.
* ``axi_arid``, ``axi_awid``, ``axi_rid`` and ``axi_bid`` are 10 bits wide.
* AHB-Lite has no HBURST, HPROT or HMASTLOCK port, and bursts are taken as single word accesses. ``ahb_hsel``
  decodes a 64 KB window. An access takes about 10 ``fab_clk`` cycles with HREADYOUT low.
* The result ports have no ready. The transport engine must take a ``resN_valid`` pulse in any cycle, one a
  channel.
* Every input is driven, the scan inputs included.

Scan
====

The block has 20 chains, each inside one clock domain, so no chain needs a lockup latch. Chains 4c to 4c+3
belong to channel c and chains 16 to 19 to the top. The lengths and polarities below are from the scan shift
check on the routed netlists of release 1.1 (``make scan-shift`` on the ECO levels, run ``eco_layout_1``), which
shifts a random pattern through every chain. The release 1.1 ECO took the registers that it made asynchronous
out of their chains (one a channel, eight in the top), so four chains are shorter than in release 1.0 and some
changed polarity.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 4c and 4c+1
     - ``core_clk``
     - 1,694
     - same
   * - 4c+2
     - ``core_clk``
     - 1,695
     - inverted
   * - 4c+3
     - ``port_clkc``
     - 350 (351 in release 1.0)
     - same (inverted in release 1.0)
   * - 16, 17
     - ``core_clk``
     - 1,622
     - same
   * - 18
     - ``core_clk``
     - 1,621 (1,622 in release 1.0)
     - inverted (same in release 1.0)
   * - 19
     - ``fab_clk``
     - 1,646 (1,653 in release 1.0)
     - same (inverted in release 1.0)

In all 28,243 flops (28,255 in release 1.0). The longest chain takes 1,695 shifts, 16.95 us at 100 MHz.

The nine registers outside the chains since release 1.1 are a test weakness (review row E3). No scan flop of
the kit has an asynchronous clear, so scan patterns can neither load nor observe them, and the logic below is
reached only by the chip's functional test.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - register
     - left to functional test
   * - ``u_port.ready_q`` in each channel
     - ``reqN_ready``: its set and clear by the request FIFO's space and by either reset
   * - ``u_insert.ready_q``
     - ``ins_cmd_ready``: its handshake with the insert engine and its clear by the core reset
   * - ``u_axi.ar_valid_q``, ``u_axi.aw_valid_q``, ``u_axi.w_valid_q``
     - ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``: their set from the request FIFOs, their hold until
       ready, and their clear by the fab reset
   * - ``u_regs.fab_state_q[1:0]``, ``u_regs.hreadyout_q``, ``u_regs.hresp_q``
     - the AHB front end's address, data and error states, its wait states and its two-cycle ERROR response

In shift, ``scan_en`` and ``test_mode`` are 1 and every clock pin runs at 10 ns (100 MHz), each chain on its own
clock pin. ``test_mode`` opens every clock gate and takes the raw resets past their synchronizers, so the resets
must be held high while the chains shift. The reset synchronizers are not in the chains. The tester drives
``scan_in`` and samples ``scan_out`` with 3 ns on either side of the shift clock. ``scan_en`` and ``test_mode``
are constant in both modes of the SDC, so the tester changes them with the clocks stopped.

Power
=====

The block has one supply, VDD and VSS, with its pins on M9 only. M8 and M9 carry no signals and are filled with
2.0 um straps at a 6.0 um pitch, power only, M9 running north and south. The chip's bumps land on the M9
straps. The partitions keep their supply on M5 and below (0.12 um M5 straps at 5.4 um, their pins), and the
top lands on them from its M6 straps.

Static IR drop is computed from the bumps down, for a 40 um array of 20 um pads over the die, VDD and VSS in a
checkerboard (11 by 5 bumps), each pad over three or four straps of its net (``scripts/power_sources.tcl``, run
``ir_drop_2``). A chip whose bumps lie differently must repeat the analysis. Drop in the package and above the
bumps is not included.

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - level
     - share of the 3%
     - drop at 0.7 V, sign-off
     - run
   * - ``clu_channel``
     - 1%
     - 0.21% (1.49 mV)
     - ``channel_signoff_11``
   * - ``clu_top``, VDD
     - 2%
     - 0.97% (6.78 mV)
     - ``make_signoff_3``
   * - ``clu_top``, VSS
     - 2%
     - 1.28% (8.96 mV)
     - ``make_signoff_3``

The two levels' drops add, so the block uses 1.49% of the specification's 3% on its worse rail. Both figures
are estimates, since every SRAM is counted at its Liberty power plus the specification's 4 mW. The top's check
counts each partition at its own run's 7.55 mW.

Power in the sign-off workload run at TT is 128.3 mW for the whole block (run ``make_signoff_3``). The four
partitions count with their own run's 7.55 mW each, and together with the 12 SRAMs they make up 115.2 mW of
it. The SRAMs' part rests on their typical-only views, so the total is an estimate.

When all four channels and the insert engine are gated, the bank array closes after its idle count, and only
the trunk, the free branches and leakage remain. Standard-cell idle power is then 7.98 mW against 52.39 mW at
full load, 15.24% at SS against the limit of 18%, leakage 42% of it (run ``make_signoff_3``). The gates
close by themselves after IDLE_LIMIT idle cycles (16 after reset) and open on traffic, so the chip does nothing
for it.

Release 1.2 puts most standard cells in RVT (section Changes since release 1.1). The sign-off figures at TT are
the timer's, on the sign-off workload. The whole block's figures at SS and TT are our estimate from the kit's
Liberty, each cell at the mean of its state-dependent leakage (``make leakage-check``), since sign-off reports
power at TT alone. The SRAMs' 1.547 mW at TT comes from their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - standard-cell leakage
     - release 1.1
     - release 1.2
     - change
   * - ``clu_channel``, sign-off at TT
     - 45.4 uW
     - 21.0 uW
     - -53.8%
   * - ``clu_top`` own cells, sign-off at TT
     - 166.1 uW
     - 40.3 uW
     - -75.7%
   * - whole block at TT, estimate
     - 389.1 uW
     - 132.9 uW
     - -65.8%
   * - whole block at SS, estimate
     - 3,233 uW
     - 1,266 uW
     - -60.8%

Standard-cell idle power of release 1.2 is 11.98% of full load at SS (5.91 of 49.29 mW, leakage 22% of the
idle figure) and 9.82% at TT (5.83 of 59.34 mW), against release 1.1's 15.27% and 10.10%, limit 18% (run
``lp_signoff_1``).

Estimates and what was not checked
==================================

* The SRAMs have typical-only views. Their read time (218 ps, 240 ps with the 10% derate) and their 50 ps input
  hold come from that one view at every corner, and so does their share of the block's total power. The IR
  figures count each SRAM at its Liberty power plus the specification's 4 mW. Every timing figure through an
  SRAM, every IR figure and the total power are therefore estimates, and the top's Liberty at SS and FF carries
  the same estimate.
* Only the shift mode is timed. No capture mode is constrained and no test patterns were made.
* Static IR drop only. Dynamic drop was not analysed, and sign-off does not judge current density.
* Idle power is computed for standard cells only, at SS and, since release 1.2, at TT.
* Timed from the hand-off folder alone (``make handoff-timing``), the release 1.0 top reads sign-off's +56.3 ps
  of setup at SS and +7.3 ps of hold at FF (runs ``handoff_timing_3`` and ``top_release_1``), since the hand-off's
  parasitics are now extracted as sign-off extracts them. Before, the flow's own extraction put the core clock
  about 20 ps later and the hand-off read +39.6 ps (run ``handoff_timing_2``). Setup at FF reads 2.8 ps more
  than sign-off, because each hand-off constraint file takes its port references at SS alone. The release 1.1
  hand-off (``make eco-handoff``) reads +50.1 ps and +7.3 ps against sign-off's +50.0 and +7.3 ps (run
  ``make_signoff_5``), and the release 1.2 hand-off (``make lp-handoff``) +26.9 ps and +8.6 ps, equal to
  sign-off's (run ``lp_signoff_1``).
* The partition's worst hold at FF is +8.9 ps, on a scan link inside the request stage (run
  ``channel_signoff_11``). Trials of a smaller internal hold margin and of the kit's delay cells as hold cells
  were taken only to global route (run ``channel_hold_cells_1``).

Known weaknesses
================

These rows of the design review stand without a hardware fix, and fall to the chip or its software. N8 and N9,
listed here for release 1.0, are fixed in release 1.1 (section Changes since release 1.0). The reset windows of
the interface specification (section Resets) are the chip's to respect: a transfer offered within 0.8 ns of a
port reset's fall, 1.2 ns of a core reset's or 1.5 ns of a fab reset's has no defined outcome.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - row
     - severity
     - what the chip must know
   * - N6
     - low
     - after a done with ``ins_done_err`` every slot that the command wrote or tried to write is unknown, and
       the connection manager must rewrite it
   * - N7
     - low
     - seed rows may be changed only with LOOKUP_EN = 0 and no lookup in flight (STATUS.RUN = 0 and every
       CH_STATUS live count 0), or present keys can be reported missing
   * - E3
     - low
     - the nine registers outside the scan chains (section Scan) and the logic that they alone load or drive
       are reached only by the chip's functional test

The top's own logic is 22,725 cells (run ``top_signoff_6``) against the first estimate of 18,000, which grew the
die from 430 x 196 um to 442 x 201 um (specification, Top size).
