Top timed from the hand-off views
=================================

The hand-off folder was packed from the routed layout of commit ``88942f9`` (the layout that the README's
figures of ``a87bebc`` describe), in a checkout of ``c8c2135`` with uncommitted changes, which the manifest
marks as ``-dirty``. The partition's hand-off netlist is the one that its sign-off read, apart from the order
of wire declarations. The top was then timed as chip integration would time it: a fresh OpenSTA run
(``sta -no_init``) that reads only the kit's LVT and SLVT libraries of the corner, the SRAMs' typical-only
Liberty, the partition's Liberty of the corner, and the top's netlist, functional constraints and SPEF from
the hand-off. It uses OCV analysis with recovery, removal and clock-gating checks, as sign-off does, and one
corner a run (``scripts/integration_timing.tcl``, the recipe of ``make handoff-timing``)::

    func SS setup core_clk       86.9 ps
    func SS setup worst          86.9 ps
    func FF hold  core_clk        8.8 ps
    func FF hold  worst           8.8 ps

The top's runs read every file without a warning. The partition's Liberty files, netlist, both
constraint files and SPEF were also read in a run of their own, and the GDS and LEF of both levels in
KLayout.

Results
-------

Worst slack of each group, against the sign-off's reports of the same layout (run ``top_signoff_5``):

=================== ================ ================ ===================
group               check, corner    sign-off         hand-off run
=================== ================ ================ ===================
core_clk            setup, SS        +73.0 ps         +86.9 ps
fab_clk             setup, SS        +138.7 ps        +140.2 ps
port_clk0 to 3      setup, SS        +238.5 ps        +247.2 ps
set_max_delay paths setup, SS        +570.1 ps        +565.3 ps
core_clk            hold, FF         +5.3 ps          +8.8 ps
fab_clk             hold, FF         +10.2 ps         +10.3 ps
port_clk0 to 3      hold, FF         +11.0 ps         +13.6 ps
=================== ================ ================ ===================

The worst setup path is the same in both, from ``u_axi.hb_q[130]`` into ``u_xbar.hold_tag[1]``. With the
hand-off's parasitics its launch clock arrives 9.4 ps earlier and its capture clock 12.2 ps later. The worst
hold path at FF differs: sign-off has the insert command input ``ins_cmd_op[1]`` at +5.3 ps, the hand-off
run a register pair in bank 3 at +8.8 ps, with that input at +23.2 ps.

Cause
-----

The same script reproduces the sign-off's figures exactly, in every group, when it reads the sign-off's own
SPEF and the constraints that sign-off held (its ``effective.sdc``) with the hand-off's netlist and Liberty.
Swapping one input at a time:

=============================== ============== ============
constraints, parasitics         setup SS       hold FF
=============================== ============== ============
sign-off's, sign-off's          +73.0 ps       +5.3 ps
hand-off's, sign-off's          +73.0 ps       +5.9 ps
sign-off's, hand-off's          +86.9 ps       +8.8 ps
hand-off's, hand-off's          +86.9 ps       +8.8 ps
=============================== ============== ============

Most of the difference is in the parasitics. The hand-off's SPEF is the flow's own extraction, while sign-off
extracts afresh and gives the cut layers its own resistances. Net by net, the flow's file has a median of 12%
more capacitance and 2% less resistance. The trunk nets differ most: ``trunk_local_out`` has 44.0 fF and
1.95 kOhm in the flow's file against 26.3 fF and 3.84 kOhm in sign-off's, which moves the free branch's
leaves by 16 ps at FF. The hand-off's timing is therefore not the signed-off timing, and it is optimistic by
13.9 ps of setup and 3.5 ps of hold on this layout.

The functional constraints of the views differ from what sign-off holds in two ways, both from the SS view run
that writes them. That run sets no driving cell, because the timing model would otherwise fold it into its
arcs, so the SDC has no ``set_driving_cell`` on the inputs. It also reads the constraints before the
parasitics, so each core_clk port budget counts from an SRAM clock pin
(``u_xbar.bank[2].u_bank.u_data0.u_ram/clk``) instead of a register near the mean arrival. The missing driving
cell gives the port clocks' inputs 4.4 ps more hold slack at FF (15.7 against 11.3 ps with the sign-off's
driving cells added). The reference pins move the slack of port paths by at most 3.6 ps. The shift
constraints in the hand-off are written by their own run, which reads the parasitics first and keeps the
driving cell, so they do not have these two faults.

All four constraint files of the hand-off hold plain SDC commands alone, with numbers, object queries and the
Tcl ``list`` that write_sdc puts around a group of ports. None sources a file or calls a procedure of an
installed script. The budgets carry ``-reference_pin`` with a clock pin (a register's, or the SRAM's above in
the top's functional file), which is a plain command.

Fix
---

The hand-off now writes the functional constraints by the same run as the shift constraints, parasitics first
and with the driving cells, instead of copying the timing views' file. The parasitics stay the flow's
extraction, so an integrator's timing of this hand-off is still about 14 ps optimistic in setup against
sign-off; the integration notes say so. On the layout of ``aed640e`` the hand-off, with both constraint files written so, read +65.8 ps of setup at
SS and +6.1 ps of hold at FF, against sign-off's +69.1 and +8.5 ps (run ``top_signoff_6``).

Not run
-------

- ``make handoff`` and ``make handoff-timing`` were checked with ``make -n`` only. Their recipe lines were
  run as make prints them, on the existing databases, so the flow's stages were not rebuilt first.
- TT was not timed. Shift mode was read and timed once at SS and FF (setup +6253.7 ps, hold +10.0 ps) but not
  compared with sign-off.
- The three SPEF files of each level are one extraction under three names, as the flow writes them.
- Paths through an SRAM rest on its typical-only view with the 10% derate, so their slacks are estimates. The
  worst paths above run between registers.
- The kit's SRAMs have no layout, so they are empty cells in the top's GDS.
