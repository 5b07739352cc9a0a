Release 1.5: the three RTL mends, built again from synthesis
============================================================

Release 1.5 mends three faults of release 1.1's RTL, which releases 1.1 to 1.4 all carry:

- After a core reset the insert engine took a command before software had written the table base again, and
  its slot write left with an address relative to a base of 0 (``AWADDR 0x20c38d0`` for bucket ``0x20c38d``
  with the table at ``0xe9b23bd0``). ``ins_cmd_ready`` now stays low until CTRL.LOOKUP_EN has been set since the
  reset (``u_regs.commands_on_q`` into the engine's ready register).
- The AHB front end used the fab_clk copy of the core reset, a synchronizer output that the raw pin clears
  asynchronously, as a level in ``refused``, the FAB_DATA and FAB_WAIT branches and the request toggle's clear,
  so a reset near a fab_clk edge could split ``fab_state_q`` from ``hresp_q``. The copy is now registered once
  more (``u_regs.core_in_reset_q``), and the front end sees the core reset one fab_clk edge later.
- R beats were passed on whatever their ID. The AXI master now keeps one bit per read ID that the channels
  can issue (4 channels x 37 miss-table entries x 2 buckets, 296 bits in four clock-gated groups), set at the
  AR handshake and cleared when the beat leaves the input register, and drops a beat whose bit is clear. A beat
  taken on its own ID's AR handshake, or held in the input register over it, is marked and dropped
  (``u_axi.r_in_early_q``). A retire is counted one fab cycle late.

Before the work, ``make all`` at ``3ac5a04`` built releases 1.0 to 1.4 on this machine from an empty build
folder, and their final DEF and GDS equalled the twenty digests of ``runs/releases.csv``.

The RTL and the bench changes are one patch on the grade's sources (``respin/release_1_5.patch``), which
``make respin`` applies to a copy in ``build/respin/src``. The partition's modules are unchanged.

Bench
-----

New cases, run at the end of ``+test=reset_core`` and ``+test=errors`` (the sign-off bench takes twelve runs,
and design.json already lists twelve), and alone as ``+test=reset_core_command`` and ``+test=stray_beats``:

- a command offered from the release of an 8-cycle core reset with the table at ``0xe9b23bd0`` (INSERT key
  ``0x13a23a``, dst ``0x830e35``, tag ``0x33``), with software waiting for INIT_DONE and HOST_QUIET, writing the
  base and seeds and then LOOKUP_EN; every AW address must lie in the table, and the slot at ``0xebbe74a0``
  must hold the key when the done comes without an error. A bench-wide monitor fails any command taken after a
  core reset before LOOKUP_EN is set;
- with ARREADY held low, an OKAY beat holding the key for each of channel 0's 128 read IDs, then with ARREADY
  high stray beats for entries that wait for their bank response, and two paired cases: a stray beat taken on
  the edge of its own ID's AR handshake, and one held in the AXI master while that handshake happens, behind 30
  beats sent back to back. Each lookup must miss, answer only after its own beat, and read both buckets.

On release 1.1's RTL the command case fails with ``AW address 0000020c38d0 (ID 233) is not a bucket of the
table at 0000e9b23bd0``, ``done without err on command tag 33 after 0 of 1 writes`` and ``slot at 0000ebbe74a0
holds 00000000, not 8013a23a``; the stray-beat case with ``hit at {bucket A, slot 0} not allowed`` while both
reads wait for ARREADY. On an RTL without the marking of early beats, the two paired cases fail with ``hit at
6ced30 not allowed`` and ``answered ... before the beat of its read 002 was taken``. Two existing checks
follow the new rules: ``reset_core`` set the block up again before its command, and ``ahb`` allows the core
reset to be seen one fab edge later, and no more (a copy of the RTL that sees it two edges later fails it).
All twelve listed runs and the two new ones pass on the mended RTL in the simulator and in Verilator, at 0.8
and 0.8888 ns, and ``stray_beats`` and ``errors`` for seeds 1 to 20.

The existing stray-beat case of ``errors`` uses entry 47, which no channel has, so it passed on release 1.1's
RTL; it stays, and the new cases cover the fault.

Crossing entry of the core reset
--------------------------------

The sign-off command's crossing check passed the old front end under the core reset's ``reset`` entry, which
had no ``to`` list. Release 1.5's top configuration gives the raw core reset two entries: its core_clk
synchronizer, and its two fab_clk synchronizers as chains of three stages, whose second stage may feed only
the third. The same entries on release 1.4's design (``signoff run --only crossings``, its configuration with
the two entries in place of the old one) fail::

    FAIL  crossings    8 of 9 items passed, 98 s
            fail reset/core_rst_n: core_rst_n to u_core_reset_fab.meta_q: stage 2 of 3 (u_core_reset_fab.sync_q)
            must feed one flip-flop of its own clock and nothing else, and feeds u_regs.fab_state_q[0],
            u_regs.fab_state_q[1], u_regs.hreadyout_q and 4 more

and pass on release 1.5's (``PASS crossings 9 of 9 items passed``). A first narrowing that only listed the six
synchronizer flops passed on release 1.4 too: the check sees the raw reset reach only those flops, and a
synchronizer's last stage may feed anything. The configurations of releases 1.0 to 1.4 keep their entries,
since their RTL has the fault.

Layout runs
-----------

``make respin`` runs the grade's flow on the patched copy in ``build/respin`` and release 1.4's recovery stage
on its final databases in ``build/respin_ar``, 8 threads. The partition's netlist is the grade's, file for
file, and both runs gave release 1.3's and then release 1.4's partition DEF and GDS byte for byte.

**Run 1**, on the RTL without the marking of early beats (top synthesis 24,087 cells, 6,828 registers, against
22,214 and 6,529 for release 1.3). The routed top reached the threshold swap with its worst setup at +19.2 ps
on ``res1_err``, under the swap's 21 ps guard, where release 1.3 had +29.5 ps. The output budget counts from
the register at the core clock's mean arrival, which this layout put 11.2 ps earlier than release 1.3's (341.9
against 353.1 ps, early-derated at SS), while partition 1's clock pin came 4.4 ps later::

    708.0   data arrival time      (release 1.3: 706.7)
    727.3   data required time     (release 1.3: 738.4)
     19.2   slack                  (release 1.3: 31.7)

The swap then stopped, ``setup round 21 found paths under target with no cell left to raise``: the path holds
only the partition and its SLVT port buffer, and the reference register's leaf moved 0.2 ps as its registers
changed flavour (19.2 to 19.0 ps). Letting such a path stand within 1 ps of the level's worst start slack let
the swap finish. Run 2 did not need it, and the swap's rule is release 1.3's.

**Run 2**, the release's RTL (top synthesis 24,020 cells, 6,829 registers, 29 clock gates). Worst setup before
the swap +34.0 ps, after the swap and the setup ECO by flavour +21.0 ps and hold +10.6 ps. The recovery stage
on the top::

    recovery: hold buffers removed: 5899; kept: {before a macro input} 2348 hold 83
    recovery: cells resized: 3755
    recovery: after: 48233 cells, standard-cell area 6289.68 um2, worst setup 20.8 ps, worst hold 10.2 ps (estimated wires)
    recovery: nets rerouted: 18627 (12728 with new wiring, of which 12 clock nets, and 5899 deleted with their buffers)
    recovery: router violations 0, antenna violations 0
    setup eco: 28 cells raised, 0 lowered, worst setup 20.3 ps, worst hold 9.1 ps

and on the partition the same counts as release 1.4's (211 removed, 328 resized).

Its own checks then failed three: flat timing, the floorplan check and the hold census.

- **Flat timing** read -7.7 ps in function mode at SS from ``scan_in[15]`` to partition 3's
  ``u_run_sync.meta_q``, and +13.8 ps on the insert command inputs, where the top's own timing read +20.3 ps.
  At the top, ``port_clk3`` has no register of its own, so the scan input's budget counts from an ideal clock,
  137 ps before partition 3's mean arrival, and the swap had made the 16 buffers across the die RVT. The
  core_clk budgets count from the top's registers alone, earlier than flat timing's mean with the partitions'
  20,340 registers. Release 1.4 read +27.4 and +19.2 ps on the same groups. The recovery stage now takes a
  step of release 1.5 after its setup ECO (``respin/flat_eco.tcl``): the recovered top is timed flat with its
  four partitions at SS, every top cell between a path's first and last instance under 18 ps (the setup ECO's
  guard) goes one flavour faster, and the raises go into the database with the top's own hold held at its
  floor on both extractions::

      flat eco: 117 cells raised, worst setup 18.4 ps in flat timing at SS (guard 18.0 ps)
      flat eco: 117 cells raised in the database, 0 given back for hold, worst setup 20.9 ps, worst hold 9.1 ps
      PASS recovery setup: worst 20.9 ps on both extractions (limit 16.0 ps)
      PASS recovery hold: worst 9.1 ps on both extractions (limit 7.0 ps)

  Flat timing then reads core_clk +18.4 ps and fab_clk +25.1 ps at SS, hold +9.7 ps at FF, and passes.
- **The floorplan check** found chain 19 broken (``scan_in[19] reaches no scan_out``, 1,439 scan flops on no
  chain) while the scan shift simulation passed. Its scan-multiplexer rule follows scan enable back through at
  most 16 buffers, and repair had strung 17 between the pin and ``u_axi.aw_valid_q``'s multiplexer. It now
  follows up to 64.
- **The hold census** of release 1.5 passed its flow folder with a leading space; the rule is on one line now.

Figures of run 2's final databases (own checks, 3 threads):

=================================== ======================== ========================
figure                              release 1.4              release 1.5, run 2
=================================== ======================== ========================
flat timing, core_clk SS / FF       +19.2 / +10.8 ps         +18.4 / +9.7 ps
flat timing, fab_clk SS / FF        +40.1 / +11.5 ps         +25.1 / +14.1 ps
core_clk insertion / skew           426.8 / 86.5 ps          415.0 / 89.6 ps derated
fab_clk insertion / skew            228.8 / 50.7 ps          238.6 / 55.3 ps
port_clk insertion / skew           143.1 / 40.7 ps          143.1 / 40.7 ps
reset windows (port / core / fab)   0.371 / 0.520 / 0.514 ns 0.371 / 0.514 / 0.465 ns
hold buffers, partition / top       337 / 4,909              337 / 5,053
  on scan links, top                107                      163
SLVT share, partition / top         0.70% / 2.37%            0.66% / 3.46%
utilization, top                    53.7%                    54.0%
leakage, whole block, std cells     938.8 uW SS, 99.2 TT     998.7 uW SS, 108.0 TT
                                                             (+6.4% / +8.9%, estimate)
top's own leakage, std cells, SS    354.6 uW                 414.5 uW (+16.9%, estimate)
=================================== ======================== ========================

The top's own cells leak 17% more at SS: the 300 new registers and their logic, and the cells that the flat
ECO and the setup ECO raised. Not tried: holding the port budgets of flat timing in the flow's own repair, so
that the flat ECO has less to do.
