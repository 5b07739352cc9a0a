Top's sign-off power and the idle check's full load
===================================================

The top's sign-off power on the workload rose from 101.7 mW (run ``top_signoff_3``, layout of ``ea8190f``)
to 128.2 mW (run ``top_signoff_5``, layout of ``88942f9``) across the FIFO and AXI write-enable gates of
``02ab728``. The idle-power check (run ``idle_power_2``) takes 52.29 mW as full load. This record explains
the rise and takes one figure to the other. Every figure is from the ``88942f9`` layout unless a run names
another.

How the sign-off counts power
-----------------------------

The sign-off's power check simulates the bench's ``test=workload`` run on the final netlist and times it at TT
(0.70 V, 25 C) with the TT parasitics. It averages over the whole run, 0 to 7,001.7 ns, since the top's
configuration sets no window. Each partition copy counts with the figure of the partition's own run
(``u_chan0`` in the same bench, also the whole run at TT). Each SRAM counts with its Liberty power, mostly the
clock pin's 1.345 pJ an edge, plus the 4 mW of ``macro_mw``, which adds to the Liberty figure and does not
replace it. An SRAM is thus taken at about 7.08 mW, 85.0 mW for the twelve, and both parts rest on the
typical-only views (estimates). The sign-off's ``macro_power_mw`` of 115.14 mW splits exactly into
36.98 mW of SRAM Liberty power, 48.00 mW of adders and 4 x 7.539 mW of partitions.

Cause of the rise
-----------------

The rise is bookkeeping, not design. In top_signoff_3 the partitions counted 0 mW. The partition's own run,
started in the same minute, had emptied its report folder (the same cause as that run's ``levels`` failure),
so the power check fell back on the partition's Liberty view, which holds no power. The log of that run says
so, and the record's "each partition at its own run's 7.85 mW" is wrong::

    top_signoff_3:  note: the power of clu_channel, fakeram_256x128, fakeram7_256x32 is only what Liberty
                    and power.macro_mw state, if anything, so power and IR drop are estimates
    top_signoff_5:  note: each clu_channel counts with the 7.539 mW of its own run

The partitions therefore add 30.16 mW to top_signoff_5 that top_signoff_3 never had. The top's own standard
cells fell by 3.6 mW at the same time, and the SRAMs stayed at 85.0 mW.

================================== ================= ================= ==========
item (TT, whole run)               top_signoff_3     top_signoff_5     change
================================== ================= ================= ==========
partitions, four copies            0 (not read)      30.16 mW          +30.16 mW
SRAMs, 12 x 4 mW adder (estimate)  48.00 mW          48.00 mW          0
SRAMs, Liberty power (estimate)    36.98 mW          36.98 mW          0
top's own standard cells           16.69 mW          13.06 mW          -3.63 mW
total                              101.67 mW         128.20 mW         +26.53 mW
================================== ================= ================= ==========

The reports of top_signoff_3 are gone, so its standard cells are taken by difference (101.67 - 48 - 36.98).
As a check, the first whole run's activity laid onto top_signoff_3's saved database (90.5% of pins matched by
name, the rest propagated) gives 16.61 mW of standard cells and a total of 101.59 mW. Counted like for like,
with the partitions at the record's 7.85 mW, top_signoff_3 would have read 133.07 mW, and the gates brought
the top down by 4.9 mW, of which 1.2 mW in the partitions (7.85 to 7.54 mW each) and 3.6 mW in the top.

Where the top's own cells changed
---------------------------------

The first whole run (run ``top_signoff_full_1``, RTL before ``02ab728``) kept its instance powers, so it
serves as the "before" for the split. Cells are counted where their name puts them, and an unnamed data cell
goes to the unit of the first named cell that its output reaches. Clock cells go to the clock gate or port above
them. The sums equal the sign-off's own groups (clock 3.778, sequential 6.096, combinational 3.187 mW in
top_signoff_5).

================================================= =================== ===================
group and unit (TT, whole run, mW)                top_signoff_full_1  top_signoff_5
================================================= =================== ===================
registers, AXI FIFO entries (1,718 flops)         2.235               0.024
registers, AXI data registers and control (799)   1.070               0.388
registers, AXI FIFO pointers and handshakes       0.213               0.213
registers, banks (2,536)                          3.611               3.608
registers, allocator and crossbar (887)           1.314               1.313
registers, insert engine, register file, idle     0.552               0.550
clock, core trunk and free branch                 1.194               0.933
clock, fab_clk tree                               0.998               0.302
clock, bank-array and insert-engine branches      2.468               2.514
clock, FIFO and AXI local gates' branches         n/a                 0.028
combinational, banks and SRAM hold buffers        1.100               1.256
combinational, allocator and crossbar             0.913               1.031
combinational, north port band and other ports    0.742               0.740
combinational, AXI, insert, registers, idle       0.157               0.159
top's own standard cells                          16.566              13.061
SRAMs, Liberty power (estimate)                   36.989              36.982
SRAMs, 4 mW adders (estimate)                     48.000              48.000
partitions                                        31.928 (7.982 each) 30.156 (7.539 each)
total                                             133.48              128.20
================================================= =================== ===================

Both netlists hold 6,529 flops, and the top's clock gates went from 2 to 25. The FIFO entries and the AXI data
registers now load only with a write, so their clock pins and the fab_clk leaves that fed them are quiet,
which saves 2.9 mW in registers and 0.9 mW in the clock tree. The combinational cells rose by 0.27 mW, in the
banks and the crossbar, which took more buffers in the rebuilt layout (34,629 buffers and inverters against
31,143 in top_signoff_3's database). The annotated share was 100% of pins in both runs (173,854 and 170,787),
so no part of either figure rests on default activity. top_signoff_3 kept only its pass of at least 95%.

From the sign-off figure to the idle check's full load
------------------------------------------------------

Each step changes one thing. Steps 3 to 6 were measured with the idle check's own gate-level bench (its
Verilator build of the ``88942f9`` netlists), traced over the whole run and over the steady-state window, and
timed on the saved sign-off databases with their TT parasitics. Step 7 is what remains to the check's own
figures.

=== ============================================================ ========= =========== ======== ==========
#   step                                                         top (mW)  partitions  SRAMs    total (mW)
=== ============================================================ ========= =========== ======== ==========
    sign-off, top_signoff_5 (TT, 0 to 7,001.7 ns)                13.06     30.16       85.0     128.20
1   leave out the SRAM adders (estimate)                                               -48.00   80.20
2   leave out the SRAMs' Liberty power (estimate)                                      -36.98   43.22
3   activity from the own bench's trace, same run                -0.03     +0.05                43.24
4   steady-state window, 4,057.8 to 6,720.9 ns                   +4.11     +12.03               59.38
5   each partition copy from its own instance, not four u_chan0            +0.03                59.40
6   SS, 0.63 V, 100 C, instead of TT (same parasitics)           -1.85     -5.86                51.69
7   the check's SS parasitics, SDC, libraries, port clock nets   +0.29     +0.31                52.29
    idle check's full load, idle_power_2 (SS, window)            15.59     36.70       0        52.29
=== ============================================================ ========= =========== ======== ==========

The two activity sources agree within 0.03 mW on the top and 0.012 mW per partition over the same run, so the
gap is corner, window, SRAMs and the partitions' accounting. The window is the largest part after the SRAMs.
The steady state is 38% of the run, and the rest holds bring-up, the tag clear, a slow warm-up with host
fetches and the drain. Over the window the top's cells draw 17.15 mW and a partition 10.56 mW at TT, against
13.04 and 7.55 mW over the whole run. At SS a partition draws less than at TT (9.09 against 10.56 mW), since
the lower supply outweighs the leakage, which rises from 0.04 to 0.40 mW.

What follows
------------

* Idle ratio. Its full load (52.29 mW, standard cells, SS, steady-state window) is confirmed by this
  reconciliation, and its window is the right one. Nothing found here asks for a rerun of the idle-power check on
  the ``88942f9`` layout. Any rebuilt layout needs the check again (about 40 minutes), since both windows
  come from the layout's own netlists. The ratio must not be taken against the sign-off's figure, which is at
  TT, holds the SRAMs and averages the whole run (13.06 mW for the top's cells against 17.15 mW at full load).
* The top's whole run must start after the partition's run has finished, or the partitions count 0 mW in
  power and in IR drop. The log line "each clu_channel counts with ... of its own run" shows that they were read.
* IR drop. top_signoff_3 and the scratch copies of run ``ir_drop_2`` ran with the partitions at 0 mW. The
  passing 0.98% of top_signoff_5 counts them, so that figure stands. The SRAMs enter the IR check at about
  7.08 mW each, not at the 4 mW that the records state, which is on the safe side of the specification's
  4 mW.
* A window in the sign-off configuration (``from_ns`` and ``to_ns`` on the bench's ``workload_start_ns`` and
  ``workload_end_ns``, in both levels' configurations) would make the sign-off figure a full-load one, about
  145.6 mW at TT by the figures above (an estimate), and raise the IR check's currents with it. It was not
  changed here.

Run and not run
---------------

Run:

* OpenROAD power sessions on the saved databases of top_signoff_5, top_signoff_full_1 and the partition's
  run, with the sign-off's own activity, for the split by unit. Their totals equal the reported ones
  (50.04 mW of cells and SRAMs, 53.55 mW and 7.539 mW).
* The first whole run's activity on top_signoff_3's saved database, for the check of its standard cells.
* The own bench's gate-level trace of the top and ``u_chan0`` over the whole run, and of the top and every
  partition over the window, with 12 power runs on it at TT and SS in the layout tool's timer.
* Register and gate counts from the saved final netlists of each layout, so no worktree of the old commit
  was needed.

Each power session took at most 1.5 minutes and 2.4 GB.

Not run: no sign-off check, no layout stage and not the idle-power check. Figures that hold the SRAMs rest on
their typical-only views and the 4 mW adders, and are estimates. Step 7 lumps four differences of method that
were not separated.
