Release 1.6: the miss-table depth set once
==========================================

Built with the channels' ``MISS_DEPTH`` above 37, release 1.5 lost lookups. The AXI master sized its record
of outstanding reads by a constant of its own, ``localparam MISS_DEPTH = 37``, so for a read ID of entry 37
to 47 the one-hot slot ``1 << ar_id[6:0]`` fell outside the 74-bit record of its channel. No bit was set at the
AR handshake, the beat was judged not outstanding and dropped, and ``read_retire`` never counted it, while
``read_issue`` had. Those lookups were never answered, their entries stayed live, and once such a read had
left, the drain after a core reset never ended.

The depth now lives in one place, the package ``clu_config``. ``clu_channel`` takes it as a local parameter,
since sign-off instantiates a hardened partition with no parameter override, and ``clu_axi`` sizes its record
by it. No other unit of the top assumes the depth: read IDs carry the entry in six bits, and the read count of
ten bits holds the 384 reads of depth 48. The bench takes the depth from the same package, and its own counts
of 37 now follow it. The change is one patch on release 1.5's sources (``depth/release_1_6.patch``), which
``make depth-src`` applies to a copy in ``build/depth/src``.

Bench
-----

The case ``depth_fill`` runs at the end of ``+test=miss`` and alone as ``+test=depth_fill``. On all four
channels it offers ``MISS_DEPTH + 3`` lookups whose buckets the cache has never held, with every read held at
the host, and checks that each channel has exactly ``2 * MISS_DEPTH`` distinct read IDs out, all of entries
below the depth, that CH_STATUS counts every entry live, and that the three surplus lookups wait. The host then
answers in random order over 300 fab cycles, and every lookup must be answered once, with the right result,
within 200 core cycles of the host's last beat. A second fill is then core-reset with every read outstanding:
HOST_QUIET may not rise while an old read is owed, and must show in every STATUS read that starts 5 fab and 4
core cycles (8.2 ns) after the last old beat. A third fill after ``configure`` checks that the block works
again.

``make depth-test`` runs the case alone on the release's copy and on a copy whose package says 48;
``make depth-test-before`` runs it on release 1.5's RTL with the channels' default set to 48, and must fail:

.. code-block:: text

   depth37   depth fill: 37 entries per channel, HOST_QUIET read 16.0 ns after the last of 296 old beats  BENCH PASS
   depth48   depth fill: 48 entries per channel, HOST_QUIET read 17.0 ns after the last of 384 old beats  BENCH PASS
   before48  depth fill: channel 1, 11 lookups never answered, the host idle for 160 ns, tag 26 key 35c399
             entry 37 (read IDs 0ca 0cb), ... entry 47 (read IDs 0de 0df)     (and channels 0, 2 and 3)
             depth fill before a core reset: channel 0 has 74 reads (74 IDs) at the host with every read
             held, expected 96: both buckets of entries 0 to 47              (and channels 1 to 3)
             depth fill: HOST_QUIET never rose after a core reset with 296 reads outstanding, STATUS 00000001
             2007 ns after the host answered the last (bound 8.2 ns)
             BENCH FAIL (9 errors)

The twelve runs that design.json lists pass at 37 in the simulator and in Verilator, and at 48 in the
simulator; seeds 2 to 9 of ``depth_fill`` pass at both depths. The Verilator runs took 14.6 s together (14.8
s before the change; only ``miss`` grew, by 0.45 s). A scratch copy of the RTL whose drain ignores the counts
was caught by the check that HOST_QUIET stays low while a read is owed.

Stray beats on every channel
----------------------------

The top's mutant draw (run ``depth_signoff_1``, as in release 1.5) left alive bit 1 of the idle constant of
``set_channel`` inverted (``: 4'b0010``). With it, channel 1's record takes, in every fab cycle without an AR
handshake, the slot that the AR output register holds, so a stray beat with channel 1's ID for that slot is
passed on. The bench's stray beats named only channel 0's IDs.

The case ``stray_channels`` runs in ``test=errors`` and ``test=stray_beats``. It holds every entry of every
channel busy and frees one spare entry on all four, so that their next lookups read the same entry and bucket
IDs. With ARREADY low, one channel's read waits on AR while the host sends a beat for each of the 512 IDs that
names no outstanding read, each holding every waiting key, in four rounds with each channel first once. With
ARREADY high, a chain of lookups in the spare entry, with the host repeating beats on its eight IDs, gives each
channel one lookup right after another channel's read and one right after its own retired read. Every lookup
must miss from its own reads:

.. code-block:: text

   release RTL      stray beats on every channel, spare entry 33: 1225 sent, 1225 taken    BENCH PASS
   4'b0010          res1 tag a2 key 9d93cb (requested at 5817.430 ns): hit at 43ffa1 not allowed
                    res1 tag a2 key 9d93cb answered at 6041.250 ns among stray beats, while its reads
                    waited behind read 042 held on AR
                    BENCH FAIL (12 errors)

The constants ``4'b0001``, ``4'b0100`` and ``4'b1000`` fail too, on channels 0, 2 and 3. The held rounds are
deterministic; the steps after a just-sent or a retired read depend on the beat arriving while its lookup
waits, and caught the mutant in every run made (seeds 1 to 5, depths 37 and 48), but not by construction.
``test=errors`` grew by about 0.6 s in Verilator.

Layout
------

At 37 the new RTL synthesizes to release 1.5's netlists of both levels byte for byte (``make
depth-same-netlist``), so release 1.6 keeps release 1.5's layout in ``build/respin_ar``, and no ECO or new run
was needed. The equivalence checker proves the routed netlists of both levels, as their views hold them, equal
to the new RTL with scan held off (``make depth-equivalence``), and refuses the routed top against the RTL at
48 with a difference found (``make depth-equivalence-test``):

.. list-table::
   :header-rows: 1

   * - proof
     - RTL
     - result
     - time
   * - routed partition
     - release 1.6, depth 37
     - equivalent
     - 7 s
   * - routed top, partitions and SRAMs boxed
     - release 1.6, depth 37
     - equivalent
     - 7 s
   * - routed top
     - release 1.6 at depth 48
     - not equivalent
     - 119 s

Not checked
-----------

- The block was not laid out at 48. Its cell count there was last read from the first synthesis (27,321 cells
  for a partition, specification, Cell budget), before the record of outstanding reads existed.
- ``test=miss`` on release 1.5's RTL at 48 fails earlier, in its deep-miss round, and reaches its watchdog
  before ``depth_fill``; the case's own messages show only when it runs alone.
- The reset case holds no write outstanding; ``test=reset_core`` covers writes in a drain.
- ``test=reset_fab``'s round that keeps every entry waiting still offers 40 lookups, which leaves eight entries
  idle at 48, because the bench runs out of unused sets there.
- HOST_QUIET's bound is read through AHB STATUS reads of about 9 ns each, so a rise a few ns late could pass.
