=============================
CAMBRILS-CLU specification
=============================

CAMBRILS-CLU is the connection context locator of a 4x200G DPU. For every packet a port's parser sends a
24-bit connection ID, and the locator returns the context handle, the bucket and slot where that ID lives in a
cuckoo table in host memory. The table has 4M buckets of four 32-bit slots. A bucket is 16 bytes, one 128-bit
AXI beat, and a handle is ``{bucket[21:0], slot[1:0]}``. The block is built in ASAP7 at 1.125 GHz as one top,
``clu_top``, with four copies of one hardened channel partition, ``clu_channel``.

What is seen at the ports and registers is specified in the CAMBRILS-CLU interface, and what the chip must
provide around the block in the CAMBRILS-CLU integration notes.

Design
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - level
     - module
     - cells
     - holds
   * - partition
     - ``clu_channel`` (``u_chan0`` to ``u_chan3``)
     - 23,000 each
     - port request FIFO, seed registers and H3 hashes, miss table, slot compare, result register,
       channel clock gate
   * - top
     - ``clu_top``
     - 18,000 own
     - allocator and crossbar (``clu_xbar``), four banks (``clu_bank``) with 12 SRAMs, AXI master
       (``clu_axi``), insert engine (``clu_insert``), AHB-Lite slave and register file (``clu_regs``),
       clock trunk and regional gates

The whole is about 110,000 cells and 12 SRAM macros. Every SRAM, clock gate, synchronizer and reset
synchronizer sits behind its wrapper (``clu_sram_data``, ``clu_sram_tag``, ``clu_clk_gate``, ``clu_sync``,
``clu_reset_sync``), and every multi-bit crossing goes through ``clu_async_fifo`` or a request and
acknowledge handshake.

Each channel sustains one lookup every two core cycles when both buckets hit and no banks conflict. That is
562.5 M lookups per second, against 297.6 M packets per second for a 200 Gb/s port at minimum size (84 bytes
on the wire), or 1.89 times the line rate.

Table and hashes
================

* A slot holds valid in bit 31 and the ID in bits 23:0. Bits 30:24 are written as zero and ignored on compare.
  Slot s of a bucket sits at bits ``32*s+31 : 32*s`` and at byte offset ``4*s``.
* The host address of bucket b is ``TABLE_BASE + 16*b``.
* H3 hash h of ID k is the XOR of the seed rows ``Q_h[i]`` (22 bits) for every set bit ``k[i]``. The two
  matrices of 24 rows are written through the register file and held in every channel. Bucket A comes from
  ``SEED_A``, bucket B from ``SEED_B``. Seeds reset to zero, so both hashes of every ID are bucket 0 until
  software writes them.
* Bank is ``bucket[1:0]``, set ``bucket[9:2]`` and tag ``bucket[21:10]``. The cache holds 2,048 buckets
  (32 KB) as 4 banks of 256 sets of 2 ways.

The reference model ``model/clu_model.py`` computes the hashes, applies the commands to a table and gives the
result of a lookup, or the set of results allowed for a lookup that overlaps commands.
``python3 model/clu_model.py --self-test`` checks it against hand-computed cases in ``tests/cases/`` and fails
on the bad case kept beside them.

Lookup pipeline
===============

A channel reads its FIFO and allocates a miss-table entry in cycle 0, hashes in cycle 1, and issues bucket A
in cycle 2 and bucket B in cycle 3. Every bank has the same fixed latency, so responses reach a channel in
grant order. Each response carries ``{entry, sel}`` back.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - where
     - step
   * - 0
     - channel
     - FIFO read into the read register, entry allocated
   * - 1
     - channel
     - H3 hashes into the bucket A and B registers
   * - 2
     - channel, allocator
     - bucket A in the boundary request register ``bkq_``; the allocator grants within the cycle
   * - 3
     - allocator to bank
     - granted request in the bank request register beside the SRAM pins
   * - 4
     - bank
     - SRAM read of the tag word and both data ways
   * - 5
     - bank
     - tag compare and way select into the bank response register; fill record on a miss; tag write of a
       read-modify-write
   * - 6
     - crossbar
     - response in the channel's slice register, placed below its partition (``bkr_``)
   * - 7
     - channel
     - response input register
   * - 8
     - channel
     - slot compare of A (B follows one cycle later)
   * - 10
     - channel
     - result register ``res_`` for a hit in A (cycle 11 for a hit found only in B)

Hit latency is counted in clock edges, from the edge that loads the FIFO read register (end of cycle 0) to
the edge that loads the result register. That is 10 edges for a hit in bucket A (end of cycle 10) and 11 for
a hit found only in bucket B (end of cycle 11), against the limit of 12, without contention. A hit is reported
as soon as one bucket's compare hits, with the lowest matching slot, and A before B when both hit in the same
cycle.

The allocator is central, in the middle band. Each cycle it sees one head request from each channel, the host
beat and the insert engine's invalidate, and grants at most one operation per bank:

1. The host beat comes first. It also takes its channel's response slot, so that channel gets no lookup
   grant in that cycle and no two responses reach one channel in one cycle.
2. Then the insert engine's invalidate.
3. Then lookups, round robin per bank.

An install or invalidate is a read-modify-write of two cycles (read in cycle 4, write in cycle 5), so its bank
gets no grant in the next cycle. No grant of any kind is made before the tag clear has finished. Grant returns
to the channel within the cycle, so back-to-back lookups do not bubble.

Memories and tag word
=====================

Each bank has two data SRAMs (``fakeram_256x128``, one per way) and one tag SRAM (``fakeram7_256x32``), all
with the set as address. One tag word holds both ways of a set, so a hit never writes the tag SRAM:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 11:0
     - way 0 tag
   * - 12
     - way 0 valid
   * - 24:13
     - way 1 tag
   * - 25
     - way 1 valid
   * - 26
     - victim, the way replaced next when both are valid
   * - 31:27
     - written 0

An install writes its way (the way that already holds the tag, else an invalid way, else the victim) and
points the victim at the other way. Hits do not move the victim, so replacement is first-in, first-out within
a set. An invalidate clears the valid bit of the way holding the tag, if any.

The tag SRAMs hold random data at power-up. After a core reset each bank writes zero to its 256 tag words,
which takes 256 cycles, and then raises ``init_done``. ``STATUS.INIT_DONE`` is the AND of the four banks, and
no channel reads its FIFO before it.

Every SRAM input has a 50 ps hold requirement at every corner and a register beside the pins gives about 42 ps
at FF, so the 1,272 SRAM inputs need one or two hold buffers each. The typical-only SRAM view gives a read of
218 ps, 240 ps with the 10% derate that sign-off applies, before the compare of cycle 5. Every figure that rests
on this view is an estimate.

Misses and fills
================

A bank that misses returns status MISS. The channel then issues the fetch on its own ``fch_`` port, and the
top arbitrates the four channels onto AR. ARID is ``{0, channel[1:0], entry[5:0], sel}``, so every outstanding
fetch has its own ID and returns may come in any order.

At the same compare (cycle 5) the bank records the miss in its fill table of 8 entries, ``{ARID, set, tag}``,
if all of these hold:

* an entry is free,
* no live entry holds the same ``{set, tag}``,
* no pending-write entry names the bucket,
* ``fill_block`` and ``fill_flush`` are low.

When the R beat returns, the allocator routes it to the bank whose fill table holds a live entry with that
ARID, and that entry is freed by the beat. The bank checks the entry again at the tag write and installs only
if it is still live, with the way chosen inside the install's own read-modify-write, so two fills in one set
never take the same way. A beat with no live entry goes to bank ``ARID[8:7]`` (its channel number) and passes
through without install. Either way the channel gets status HOST with the data and compares it as it lands.
An RRESP other than OKAY installs nothing and gives status ERROR.

Only beats of reads outstanding on AXI get that far. The AXI master keeps one bit for each read ID that can be
issued (four channels, ``MISS_DEPTH`` entries and two buckets, 296 bits at the built depth of 37), set at the
AR handshake and cleared when the beat is retired from the R input register. A beat is judged from that
register, so one whose RID has no bit set has already been taken with RREADY high. It is dropped there,
reaches no bank or channel, and leaves the count of reads that the drain after a core reset waits for as it
was. A beat taken on the edge of the AR handshake of its own ID, or waiting in the input register while that
handshake happens, is marked as it is taken or while it waits, and is dropped in the same way. The new read's
bit stays set for its own beat.

A fetch that finds no room in the fill table is still made, and its beat passes through. Four channels can
have up to ``8 * MISS_DEPTH`` fetches outstanding, against 32 fill entries in all, so under heavy misses some
buckets are fetched without being cached.

A channel holds a miss-table entry from FIFO read until its result has left and both buckets' final responses
(HIT, HOST or ERROR) have returned, so an entry index, and so an ARID, is never reused while a response for it
can arrive. With a host round trip of R core cycles a channel sustains at most ``MISS_DEPTH / R`` misses per
cycle. At the built depth of 37 and a round trip of 400 ns that is 92.5 M misses per second per channel.

The four channels share the R path, whose beat rate the interface gives (AXI4 master). A miss in both buckets
needs two beats, so four channels that all miss need ``8 * MISS_DEPTH`` beats per round trip. With a 400 ns
round trip that is more than the R path takes above about 38 entries, and there the R path, not the depth,
bounds the misses of the four channels together. A longer round trip moves that point up, past 75 entries at
800 ns, beyond the largest depth allowed. We measured it on the RTL with the ports of the channels in use
offering a lookup of a key absent from the table in every cycle, and a host that holds ``axi_arready`` high and
answers each read a fixed latency after its AR handshake (run ``miss_rate_1``, three seeds):

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 24 20 20

   * - depth
     - channels
     - host latency
     - results per channel, % of ``MISS_DEPTH`` / latency
     - R beats per ``fab_clk`` cycle
     - cycles with a beat waiting and ``axi_rready`` low
   * - 37
     - 4
     - 400 ns
     - 96.6 to 100.3
     - 0.64 to 0.65
     - 3%
   * - 48
     - 1
     - 400 ns
     - 95.7 to 97.0
     - 0.21
     - 0
   * - 48
     - 2
     - 400 ns
     - 97.3 to 99.6
     - 0.42
     - 1 to 2%
   * - 48
     - 4
     - 400 ns
     - 90.4 to 93.2
     - 0.78 to 0.79
     - 20 to 21%
   * - 48
     - 4
     - 800 ns
     - 99.7 to 103.4
     - 0.46
     - 2 to 3%

Some buckets of the load's 2,000 keys were cached, so a result took 1.76 to 1.88 reads rather than two, and the
results come out a few per cent above the misses.

Inserts and coherence
=====================

The connection manager computes cuckoo paths and sends INSERT, MOVE and DELETE commands. The insert engine runs
them one at a time, in order, and reports each as done. Every slot write is one AXI beat with a 4-byte strobe,
so host memory needs no read-modify-write. One write is outstanding at a time.

Each slot write to bucket X is one sequence:

1. Enter X in the pending-write table (``pw_``). From the next cycle every bank kills, each cycle, any live
   fill entry for X, and records none for X.
2. Send the write and wait for BRESP.
3. Invalidate X in the cache (a bank read-modify-write) and wait for ``inv_done``, which comes one cycle after
   the tag write so that a lookup granted after it reads the new word.
4. Remove X, then go on with the next write or report done.

A fill whose read was served before the write can therefore never be installed after the invalidate, because
its fill entry was killed when X entered the table, and no entry for X can be recorded until the write is
complete. A beat that lands while X is pending may still be installed before the invalidate, which then clears
it. A beat that passes through is still compared by its channel. Its read was served during the lookup's life,
so the result is one of the allowed outcomes.

INSERT writes the destination slot and DELETE clears the source slot. MOVE writes the destination and then
clears the source, so the key is in the table at every instant. If a write gets BRESP other than OKAY, the
engine still invalidates that bucket, skips the rest of the command and reports done with error. A MOVE whose
destination write fails therefore keeps its source.

Move mark and retry
-------------------

A MOVE raises ``mv_active`` with ``mv_key`` before its first write and holds both unchanged until done. Every
channel registers them on its free branch, so a gated channel still holds the live move key.

* An entry is marked when its key equals ``mv_key`` in any cycle of ``mv_active``, from its allocation on.
  The mark is kept until the entry retries.
* A marked entry that would report a miss waits for ``mv_active`` to fall, clears its mark and is retried from
  its hashes, both buckets again. Its reads are then issued after the move's done.
* A retried entry is marked again by a later move of its key, like a new one, and each mark gives one more
  retry. There is no retry counter: the number of retries is bounded by the moves of that key during the
  lookup.

A key being relocated therefore never reports a miss, even when the host lets a later write pass an earlier
read. The decision reads a mark that lags ``mv_active`` by two cycles. That is safe because the move's first
host write leaves only after ``mv_active`` has risen, and crossing to the host takes longer than two cycles.

Fab-reset cleanup
-----------------

A fab reset loses every transaction in the host port, so the core side cleans up in this order, sequenced by
the insert engine because it owns the pending-write table:

1. When ``fab_in_reset`` rises, raise ``fill_block`` and pulse ``fill_flush`` in the same cycle, which frees
   every fill entry.
2. Invalidate every bucket in the pending-write table, because the host may have taken the write before the
   reset. The command in hand ends with done error and no further write.
3. Raise ``host_abort``. Every entry that waits for a host beat, or has a fetch not yet taken, counts that
   bucket as ERROR. A MISS that arrives while ``host_abort`` is high counts as ERROR too and is not fetched.
   An entry whose fetch was waiting or taken when ``host_abort`` ended it is held until ``host_abort`` falls.
   One ended by a MISS during ``host_abort`` is freed at once. A HOST or ERROR response for a bucket that no
   longer waits for one is dropped.
4. Keep ``fill_block`` and ``host_abort`` high until ``fab_in_reset`` has fallen and 32 more cycles have
   passed. The bank pipeline and slice registers are then empty. Both fall in the same cycle.

The channels may see ``host_abort`` at most one register later than the banks see ``fill_block``. A bank
records a miss in cycle 5 and the channel decides on the fetch in cycle 7 or later, so a miss recorded after
``fill_block`` fell always reaches a channel that has seen ``host_abort`` fall, and is fetched. If the channel
saw the abort two cycles later, that miss would end with ERROR and leave a live fill entry whose ARID the entry
reuses later, installing another bucket's data under its tag.

While the cleanup runs, ``STATUS.CLEANUP`` is set, ``RUN`` is low (no FIFO reads) and ``ins_cmd_ready`` is
low. A command already taken is ended with done error.

Core reset with host transactions outstanding
---------------------------------------------

The fab side keeps running counts of reads and writes handed to the host. After a core reset it drops every R
and B beat until both counts are zero, and issues nothing new. Until then ``HOST_QUIET`` is low, the fetch and
insert write paths stay not ready and no channel reads its FIFO, so no ARID or AWID is reused while an old beat
can still arrive.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - clock
     - period
     - pin
     - domain
   * - ``core_clk``
     - 888.8 ps
     - south edge, centre
     - channels' core side, crossbar, banks and SRAMs, insert engine, register file
   * - ``port_clk0``..``3``
     - 1.28 ns
     - north edge, over each channel
     - request FIFO write side of that channel
   * - ``fab_clk``
     - 1.0 ns
     - south edge, west of centre
     - AXI master, AHB front end

The clocks are asynchronous to each other. ``core_clk`` is synchronous with the transport engine and the
connection manager. The crossings are the four request FIFOs (Gray pointers), the AXI FIFOs between core and
fab, the AHB request and acknowledge handshake, and the resets.

Resets are ``core_rst_n``, ``port_rst_n0``..``3`` and ``fab_rst_n``, active low, asserted asynchronously and
released through ``clu_reset_sync`` in their own domain. Each resets its own domain alone. Registers use
synchronous reset from the synchronized reset, except the reset synchronizers and, from release 1.1, the
registers behind a ready or valid that a reset clears: the port ready, the command ready and the AXI master's
valids clear asynchronously from the synchronized reset, which asserts with the pin, and the AHB front end's
state is reset and released by ``fab_rst_n`` itself, whose release the host times to ``fab_clk``. Every asynchronous FIFO and the
AHB handshake take both resets: either side's reset clears both pointers and drops unread entries, and the
write side keeps ready low until the read side has confirmed the clear. What each reset does at the ports is
given in the interface specification, section Resets.

The minimum assertion is 8 cycles of the reset's own clock. That is enough because:

* each synchronizer that carries a reset into another domain asserts asynchronously, so the other domain sees
  even a short pulse and holds it for two of its own edges after release;
* the domain's own registers see at least two edges of the synchronized reset, and one clears them;
* what must finish after release (the FIFO clear handshake, the tag clear, the host drain and the fab-reset
  cleanup) is held by state that the reset sets, not by the length of the reset.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock pin runs at
10 ns. ``test_mode`` opens every clock gate and bypasses the reset synchronizers. ASAP7 has no scan flop with
an asynchronous reset, which is why registers use synchronous reset, and the reset synchronizers stay out of
the chains, as do the registers that release 1.1 clears asynchronously (one in each channel, eight in the
top). Chains stay inside one clock domain, so no lockup latch is needed: a partition has four (three core, one
port) and the top four of its own (three core, one fab), giving ``scan_in[19:0]`` and
``scan_out[19:0]``.

Clock trunk and gating
======================

The core clock runs as a planned trunk from the south pin to six regional gates: one in each partition right
behind its ``core_clk`` pin, one for the bank array (banks, SRAMs, allocator and crossbar) and one for the
insert engine. A free-running branch serves the register file, idle counters, gate-enable registers, FIFO core
ends and reset synchronizers. In a partition the free branch holds the FIFO read side and its synchronizers,
the ``mv_`` registers, the wake logic and the seed and config registers, which sit behind their own
write-enable clock gates.

Every entry of an asynchronous FIFO has a write-enable clock gate of its own, except the one-bit B FIFO, and
the AXI master's host-beat, read-address and R-capture registers load on gated clocks. Without them an idle
chip would clock some 2,200 flops of the top and 256 in each partition every cycle. At the top these local
gates are not left where the tree builder puts them, at a leaf, since their registers would then come a gate
and a small tree late. Each takes its clock from the net that feeds the free branch's root (``fab_clk``: from
the port's net) through a buffer of its own, and is padded until its registers' mean arrival meets the
branch's leaves.

The trunk goes north from the pin on M7 to the middle band, then east and west on M6 as a balanced tree to the
four partition pins, with non-default width and spacing and buffers at scripted positions. Branches to the
nearer regions are padded to the same delay.

Trunk budget at SS
------------------

* Length: from the pin (x = 221, y = 0) north to the middle band at y = 104 is 104 um. From there to the pin
  of an outer partition (centre x = 62 or 380) is 159 um, and up to the partition's south edge 18 um more,
  281 um in all. Inner partitions (x = 168 and 274) are 53 um off the centre and are padded.
* Delay: 285 um in five segments of about 57 um, each a clock buffer (about 30 ps at SS) and 57 um of
  double-width M6 or M7 (a few ps Elmore), gives about 170 ps from the pin to a partition pin.
* A partition spends about 230 ps from its pin through its gate and tree to its leaves (96 by 70 um), so its
  sinks sit at about 400 ps.
* Every core sink, in every region, is placed at 390 to 430 ps nominal. With the 5% derate that is 370 to
  452 ps, so 82 ps of skew against the limit of 100 and 452 ps of insertion against 595.

Gate enables
------------

Each gate's enable is launched by a register placed beside the gate, on the free branch. A partition gate's
clock pin sits at about 170 ps and the enable register at about 400 ps. The enable must arrive before the
gate's next edge:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - ps
   * - period
     - 888.8
   * - gate clock, early, 170 ps less 5%
     - + 161.5
   * - launch clock, late, 400 ps plus 5%
     - - 420.0
   * - setup uncertainty
     - - 25.0
   * - clock to output, SDFHx1 at SS
     - - 84.0
   * - ICG enable setup
     - - 52.0
   * - left for the path
     - about 469, 447 after the 5% data derate

This holds only while nothing but wire lies between that register and the gate, so the enable register is
placed beside it. The bank-array and insert-engine gates sit at the same offset below the pin.

A gate opens on ``test_mode``, on its ``FORCE_ON`` bit, or while its region is busy or its idle counter is
below ``IDLE_LIMIT`` (16 cycles after reset).

* A channel is busy with a non-empty FIFO (seen on the free branch), a live miss-table entry or a config
  access in flight.
* The bank array is busy with any open channel, a pending host beat or fill, insert work or the tag clear.
* The insert engine is busy with ``ins_cmd_valid``, a command in hand or the fab-reset cleanup.

Every input that must be seen while a region is gated is taken on the free branch. ``ins_cmd_ready`` is
driven there and is high only when the engine's gate has passed an edge since it opened, so no command is
accepted on an edge that the gate blocks.

Measured latency and skew
-------------------------

The trunk as built (``flow/trunk.tcl``) puts a BUFx16f beside the pin, runs 104 um of M7 north to a second
BUFx16f at the split in the middle band, and 212 um of M6 east and west through one BUFx12f between each pair of
partitions to a BUFx12f below each partition pin, on a 160 nm rule with 72 nm of space. A third branch of the
split serves the two top gates and the free branch, whose local write-enable gates hang from the net above the
free branch's root. ``make clock-report`` reads the routed top and the four routed partitions flat at SS; the
table below is its output on the release layout, commit ``04b4b97`` (run ``make_signoff_3``). Derated figures
take the early arrival with the 5% derate for the least and the late arrival for the most.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - region
     - sinks
     - nominal, ps
     - nominal skew
     - derated, ps
     - derated skew
   * - partition ``core_clk`` pins
     - 4
     - 198.6-204.0
     -
     - 183.1-214.2
     -
   * - bank-array and insert-engine gates
     - 2
     - 165.1-168.0
     -
     - 151.1-176.4
     -
   * - each channel
     - 5,085
     - 373.5-400.4
     - 21.9
     - 335.5-420.5
     - 79.7-80.8
   * - bank array registers
     - 3,423
     - 379.0-400.1
     - 21.1
     - 345.1-420.1
     - 75.0
   * - bank array SRAM clock pins
     - 12
     - 386.5-406.4
     - 19.9
     - 352.6-426.7
     - 74.1
   * - insert engine
     - 32
     - 386.6-387.2
     - 0.6
     - 355.7-406.6
     - 50.9
   * - free branch, local gates included
     - 1,415
     - 375.3-402.7
     - 27.5
     - 343.5-422.9
     - 79.4
   * - whole core domain (limits 595 and 100)
     - 25,222
     - 373.5-406.4
     - 32.9
     - 335.5-426.7
     - 91.2
   * - ``fab_clk`` (limits 350 and 80)
     - 1,659
     - 194.3-206.5
     - 12.3
     - 171.6-216.9
     - 45.3
   * - ``port_clk0`` to ``port_clk3`` (limits 595 and 80)
     - 353 each
     - 150.5-178.2
     - 27.3
     - 133.0-187.1
     - 53.7

The partition pins came at 199 to 204 ps against the budget's 170, and every core sink lies between 373 and
406 ps nominal, close to the planned 390 to 430 ps. The domain's skew (91.2 ps derated) and insertion
(426.7 ps) keep 8.8 ps and 168 ps of margin. The skew was 79.3 ps before the local write-enable gates
(run ``top_route_8``), 88.4 ps on the layout of ``88942f9`` (run ``top_trunk_2``) and 95.6 ps on the top as
placed before the release (run ``channel_hold_budget_1``). On the release layout the east half of the trunk
reaches its partition pins 5 ps earlier than the west half (199 against 204 ps). The domain's least arrival is
in ``u_chan2`` and its most at an SRAM clock pin.

Other trees
-----------

* The port clock trees lie inside the partitions: at most 595 ps insertion and 80 ps skew.
* The ``fab_clk`` tree is the top's alone, at most 350 ps and 80 ps. Its pin is at x = 178 on the south edge
  and its farthest sinks are the AHB front end on the west edge at middle-band height, about 260 um away,
  which five buffered segments cover in about 170 ps before the local tree.

Idle power
----------

With all four channels and the insert engine gated, the bank array closes too after its idle count, and only
the trunk, the free branches and leakage remain. The free branches hold about 200 flops per channel and about
700 in the top, some 1,500 of about 24,000 flops. We expect standard-cell idle power near 10 to 13% of full load,
against the limit of 18%. Measured with ``test=idle`` and ``test=workload`` on the routed netlists at SS, the
first layout gave 21.3%, since the asynchronous FIFOs' entries were clocked every cycle, and the layout with
their write-enable gates gives 15.04%, of which leakage is 42% (run ``idle_power_2``). The release layout
(commit ``04b4b97``) reads 15.24% (run ``make_signoff_3``).

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - figure
   * - partition
     - 98 x 72 um, core 96 x 70 um (1.08 um inset, whole rows and sites), 58% starting utilization
   * - top die
     - 442 x 201 um (2.2:1), core 1.08 um inside, 53% starting utilization counting SRAMs and partitions as
       macros (first plan 430 x 196 um, see Top size)
   * - partitions
     - in a row along the north edge of the core at x = 13, 119, 225, 331 um and y = 124.7 um, all R0, 8 um
       channels
   * - port band
     - four rows (y = 198.72 to 199.80 um) between the partitions' 2 um halo and the core's north edge, holding
       the buffer of each north port right at its pin, and the hold buffers of those ports
   * - middle band
     - between the SRAM halos (y = 87.1 um) and the partitions (y = 124.7 um): slices under each partition,
       allocator at the centre, trunk east and west
   * - south band
     - banks 0 and 1 west (x = 1.1 and 64.6 um), banks 2 and 3 east (x = 318.0 and 381.4 um); AXI master,
       FIFOs and insert engine at the centre by the clock pin
   * - bank
     - way 0 (MY), a 26 um logic column holding the tag SRAM, way 1 (R0), pins toward the column

Utilization is the area of standard cells (taps and fill aside) and macros over the core, after global
placement.

Partition size
--------------

The cell mix sets the area. About 4,600 flops (seeds 1,056, miss table about 2,750 at 32 entries, FIFO,
pipeline and counters) are scan flops of 0.36 um² (SDFHx1, 1.35 x 0.27 um), and the other 18,400 cells average
about 0.12 um², with the XOR trees of the hashes among the larger ones. That is about 3,900 um², which at 58%
needs 6,700 um² of core. The width is fixed by the top (below), so the core is 96 um wide and about 70 um
(258 rows of 0.27 um) tall. The 1.08 um inset on every side keeps the rows clear of the boundary pins, giving 98 x 72 um.

Pins fit with room to spare. The south edge carries about 330 signals (``bkr_`` alone is 138) and needs about
64 um of its 96 at four M5 tracks per pin. The north edge carries 71. ``core_clk`` is at the centre of the
south edge.

Top size
--------

* Width: four partitions of 98 um, three channels of 8 um and 7 um at each end gave 392 + 24 + 14 = 430 um in
  the first plan; the die grown for the top's logic leaves 13 um at each end (442 um).
  The channels are below the 12 um limit and carry the top's power straps and the few top wires that pass.
* Height: a data SRAM is 16.72 x 84 um. The south band holds it and its 2 um halo from the core edge to
  y = 87.1 um. The partitions take the north 72 um, starting at y = 122.6 um. The middle band between them
  is 35.5 um tall, 33.5 um of rows between halos. It carries the four 140-bit response buses to the slices,
  about 560 horizontal wires, on M4 and M6, which offer about 740 and 550 tracks over its height.
* Bank width: 16.72 + 26 + 16.72 = 59.4 um. Banks 0 and 1 end at x = 124 um and bank 2 starts at 306 um,
  leaving 182 um at the centre for the AXI master, FIFOs, insert engine and register file. Bank 3 ends at the
  east core edge.
* Utilization: the core is 427.8 x 193.8 um, 82,900 um². The macros take 28,224 um² (partitions) plus
  11,236 um² (data SRAMs) plus 1,404 um² (tag SRAMs), 40,864 um² or 49%. The top's 18,000 cells at
  0.17 um² add about 3,100 um², giving about 53%.
* The first synthesis gave the top 26,100 cells of its own, not 18,000 (see Cell budget), and global placement
  on 430 x 196 um came to 56.0%, at the edge of the 53% plan. We kept the aspect ratio and grew the die to
  442 x 201 um, which places at 53.1%. The partitions stay in one row with 8 um channels, now centred
  (x = 13, 119, 225, 331 um), the east banks move 12 um east to stay on the core edge, and the middle band grows
  to 38.7 um of rows. The trunk's two halves stay mirror images.
* Port band: the 280 north signal ports meet only partition pins, and each needs a buffer of the top's own at
  its pin. The partitions therefore sit 3.07 um below the core's north edge (y = 124.7 um), which leaves their
  2 um halo and four rows for the buffers. The middle band keeps 35.6 um of rows, and utilization stays at
  53.1%.

Power grid and IR drop
======================

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 1% inside a
partition and 2% at the top. At the nominal 0.7 V that is 7 mV and 14 mV.

* A partition keeps its supply on M5 and below: M1 and M2 rails at 0.54 um pitch and M5 straps of 0.12 um at
  5.4 um pitch, which are its supply pins. The top lands on them from its M6 straps, every 5.4 um, so no rail
  segment is longer than 2.7 um from a strap. At the 7.55 mW that a partition draws at TT in its sign-off run
  (about 11 mA), its whole drop, rails, vias and straps together, is 1.49 mV (run ``channel_signoff_11``).
* The top carries the supply across the die on M8 and M9 down through M7, M6 and M5 straps to the rails. Its
  load is the four partitions, the top's own logic and the 12 SRAMs at 4 mW each (48 mW, about 70 mA at 0.7 V),
  about 100 mA in all. M8 and M9 carry no signals, so they are filled with 2 um straps at a 6 um pitch, which
  puts three or four straps of each net under every 20 um bump pad. The first grid, 1.6 um at 21.6 um, left
  some pads over no strap of their net and dropped 4.75% in sign-off (run ``ir_drop_2``).
* Each SRAM draws about 10 mA through its M4 bars, so its macro grid has 0.312 um M5 straps at 2.7 um and
  M7 straps at 5.4 um over the macro alone.

Each level is signed off against its own limit, with each SRAM counted at its Liberty power plus the
specification's 4 mW. The partition's sign-off on the layout of ``aed640e`` reads 0.21% (run
``channel_signoff_11``), and the top's on the release layout (commit ``04b4b97``) reads 1.28% on its worse
rail, VSS (run ``make_signoff_3``). Both rest on the SRAMs' typical-only views and are estimates.

Cell budget
===========

The size plan is about 23,000 cells per partition and 22,700 in the top's own logic, 115,000 in all. The first
estimate gave the top's own logic 18,000 cells and the whole 110,000. The top's figure includes about 2,000 hold
buffers on the SRAM inputs, placed in the bank columns.

The sizing parameter is ``MISS_DEPTH``, 32 as planned and 16 to 48 allowed. An entry costs about 390 cells after
synthesis (its key, tag, two buckets and state, the ``mv_key`` compare and its share of the read multiplexers).
The first synthesis, with registers kept as sign-off needs them, gave 20,978 cells at 32, 22,734 at 37, 23,302
at 38 and 27,321 at 48, so ``MISS_DEPTH`` is 37, nearest 23,000. The sustained miss bandwidth follows it, up
to the R path's rate (Misses and fills).
The depth is set in the RTL package ``clu_config``, which the channels and the AXI master both read.

The top's own logic came out at about 26,100 cells, 45% over the first estimate of 18,000, before the SRAM hold
buffers. With the FIFO entries and the AXI master's data registers on gated clocks their enable multiplexers
went, and the count fell to 22,725 at RTL freeze, which is now the planned size. Synthesis is flat, so only the
registers can be counted by unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - registers
     - main content
   * - crossbar and bank array (``u_xbar``)
     - 3,423
     - bank response, slice and SRAM write-data registers, fill and pending-write tables, allocators
   * - AXI master (``u_axi``)
     - 2,677
     - the 8-deep R FIFO and host-beat registers, the AR and B FIFOs, the read-ID table
   * - register slave (``u_regs``)
     - 254
     - seeds, base address and control
   * - insert engine (``u_insert``)
     - 152
     - command, cuckoo path and move state
   * - idle counter, reset synchronizers
     - 25
     -
   * - logic between them
     - 16,161 cells
     - multiplexers, compares and repair of the above, not split by unit

Most of it is the host data path, which the plan undercounted: the bank array holds four 128-bit bank response
registers, four slice registers and four SRAM write-data registers (1,664 flops), and the AXI master's R FIFO
is 8 deep because the pointer round trip between the clocks is about 7 fab cycles (at 4 deep the host beat rate
falls to 0.57 a cycle). We kept the function and grew the top's die instead (see Top size).

SLVT cells are at most 32% of the cells at each level, so also of the whole. LVT is the base flavour (flops,
clock buffers, ties and fill), and SLVT goes only where a path needs it.

Timing budgets
==============

* Core stage: 888.8 ps less 25 ps uncertainty and about 110 ps of scan-flop clock-to-output and setup, with the
  5% derate on data and unshared clock, leaves about 700 ps of logic and wire within a region and about 620 ps
  between regions, where the 40 ps sink window and its derate also count.
* The grant round trip, from a channel's request register through the allocator back to that register's
  enable, is the longest top path, about 350 um of wire. It is placed first and timed flat.
* ``bkq_grant`` and ``fch_ready`` are the only partition inputs that do not go straight into a register. Each
  drives only the enable of the register it controls.
* Port budgets: ``req_`` 510 ps, ``res_`` 400 ps out, AXI 550 ps, insert commands 355 ps, AHB 500 ps.
* Minimum input delays of the partition. Each is the earliest arrival that the routed top delivers at FF, against
  the partition's mean clock arrival, less 15 ps for a rebuilt layout and rounded down to 5 ps. ``make
  boundary-budgets`` measures them in flat timing. A minimum of 0 had the partition pad paths that the top's wire
  and logic already delay, and left the grant no room between its setup and hold.

  .. list-table::
     :header-rows: 1
     :widths: 40 20 20 20

     * - inputs
       - earliest, first layout
       - earliest, rebuilt
       - minimum delay
     * - ``req_valid``, ``req_id``, ``req_tag``
       - 58 ps
       - 60 ps
       - 40 ps
     * - ``bkq_grant``
       - 85 ps
       - 95 ps
       - 70 ps
     * - ``bkr_*``
       - 17 ps
       - 20 ps
       - 0 ps
     * - ``cfg_*``
       - 27 ps
       - 30 ps
       - 10 ps
     * - ``gate_force``, ``idle_limit``
       - 40 ps
       - 42 ps
       - 25 ps
     * - ``fch_ready``
       - 51 ps
       - 55 ps
       - 35 ps
     * - ``run_enable``
       - 60 ps
       - 58 ps
       - 45 ps
     * - ``mv_*``
       - 86 ps
       - 78 ps
       - 70 ps
     * - ``host_abort``
       - 103 ps
       - 128 ps
       - 85 ps

  The ``bkr_*`` responses come from registers on the bank array's branch of the trunk, about 23 ps ahead of the
  partition's mean, so they keep a minimum of 0. The shift constraints use the same minimums, since the top's
  paths and trees are the same in shift.

1.25 GHz grade
==============

Release 1.3 is a faster speed grade of the same block: ``core_clk`` at 1.25 GHz (0.8 ns) from the same pin,
with the function, memories, interfaces, outline and top pins of release 1.2, so that it drops into the chip
where release 1.2 sits. ``port_clk0``..``3`` (1.28 ns) and ``fab_clk`` (1.0 ns) are set by their interfaces
and stay, as do scan shift at 10 ns, the uncertainties, the 5% derate, the corners and every top port budget.
The source is release 1.1's RTL and bench. Everything inside the outline is built again at 0.8 ns from
synthesis on: placement, trees, partition pins where a report gives a reason, and the SRAMs' sites. The levels
are ``clu_channel_1250`` and ``clu_top_1250``.

Core stage
----------

A core stage has 775 ps after the 25 ps uncertainty. With about 110 ps of scan-flop clock-to-output and setup
and the 5% derate on data and the unshared clock, that leaves about 615 ps of logic and wire within a region
and about 535 ps between regions, against 700 and 620 ps at 888.8 ps. Every path loses the same 88.8 ps, so
the paths that release 1.1 closed with less than that need work. Release 1.1 closed the partition at +16.9 ps
and the top at +50.0 ps, and its routed top had 86 ps through ``bkq_grant`` and 95 to 98 ps through
``bkq_valid`` and ``cfg_ack``.

Partition port budgets
----------------------

The partition's budgets follow from the top's register-to-register stages as for release 1.0. Each stage that
crosses the boundary loses its 88.8 ps in proportion, partition and top alike, except the lookup result,
whose top budget of 400 ps is fixed by the port. The figures are maximum delays at the partition's pins
against its mean clock arrival. The top's least slack through each group is that of the routed release 1.1
top, timed on the partition's views (the swap's boundary table, ``make lp``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - ports
     - release 1.0 to 1.2
     - grade
     - partition's share
     - top's share
     - top's least slack, release 1.1
   * - ``req_*`` (``port_clk``)
     - 530 in and out
     - 530
     - 720
     - 510 and its pin buffer
     - 324 ps
   * - ``res_*`` out
     - 420
     - 420
     - 355 (443.8)
     - 20 and the port's 400
     - 116 ps
   * - ``bkq_valid``, ``bkq_bucket``, ``bkq_entry``, ``bkq_sel`` out
     - 720
     - 655
     - 120 (143.8)
     - grant round trip
     - 95 ps
   * - ``bkq_grant`` in
     - 690
     - 605
     - 170 (173.8)
     - 485 for the allocator and 350 um of wire (546.2)
     - 86 ps
   * - registered boundary in and out (``bkr_*``, ``cfg_*``, ``fch_*``, ``mv_*`` and the rest)
     - 550
     - 485
     - 290 (313.8)
     - 485 for clock-to-output and up to 350 um of wire (550)
     - 98 ps (``cfg_ack``)
   * - ``scan_in``, ``scan_out`` (function mode)
     - 300
     - 300
     - 475
     - the rest of 775 ps
     - 43 ps
   * - crossings and raw resets
     - 888.8
     - 800
     -
     -
     -

The grant round trip is split 120 + 170 + 485 = 775 ps. Release 1.1 used about 105 ps of the partition's
output share and 157 ps of its input share (review row G1), so the input share keeps nearly all of release
1.0's. The first split, 130 + 160, left the grant input 2 ps under the guard once the tree put the request
registers about 17 ps before the partition's mean arrival (37 ps as timed, with the derates), while their
outputs had +50 ps (run ``grade_closure_1``, rounds 11 and 13). The top's own part is timed through the
partition's views and flat, where the round trip as built has its own slack. The minimum input delays stay as measured on the
release 1.0 top, since the trunk and the partitions' sites do not change. ``make boundary-budgets`` measures
them again on the grade's layout, and each must still hold with at least 5 ps. The grant's did not: the
grade's top delivered it 72.2 ps after the mean arrival against 70 ps (run ``grade_closure_1``, round 14),
so it is set by the same rule as the others, the earliest arrival less 15 ps rounded down to 5 ps: 55 ps in
both modes.

Clock trunk at 0.8 ns
---------------------

The trunk stays as planned for release 1.0: about 200 ps from the pin to each partition pin, every core sink
at 390 to 430 ps nominal, and at most 100 ps of derated skew and 595 ps of insertion. A faster clock does not
shorten the tree, and a register-to-register stage pays only the derate on its unshared part, about 10 ps
within a region and 20 ps between regions. The gate-enable stage keeps about 380 ps (361 ps after the data
derate) against 469 ps at 888.8 ps, with only wire between the enable register and its gate.

Reset assertion
---------------

Each ready and valid that a reset clears must fall within one period of the clock that samples it after the
pin falls, at SS: ``port_rst_nN`` to ``reqN_ready`` 0.8 ns, ``core_rst_n`` to ``reqN_ready`` and
``ins_cmd_ready`` 0.8 ns, and ``fab_rst_n`` to the AXI valids and readies 1.0 ns. Release 1.2 reads 0.61,
1.04 and 1.24 ns, because each pin reaches its clears through repair's buffer chains across the die. In the
grade each reset pin's assertion net is a planned tree: strong buffers on the straight line from the pin to the
clears that drive outputs, kept apart from the synchronizers' branch and held through repair, with a delay
target per level. The trees end at the reset synchronizers that clear the readies and valids and go on from
them to the outputs. The partition gets 380 ps of each 0.8 ns window from its reset pin to ``req_ready``; the
top gets 250 ps from ``core_rst_n`` to the partitions' pins, 60 ps around each partition for a port reset,
450 ps to ``ins_cmd_ready`` and 400 ps to the AXI outputs. Each window keeps at least a fifth for OCV and
extraction. BUFx12f repeats best about 75 um apart on the signal wire estimate.

Flow changes
------------

* Synthesis, placement and every repair run at 0.8 ns from the first run.
* SLVT stays at most 32% of the cells at each level. Repair may use it where a path needs it, as before.
* The nine registers of review row E3 become scan cells: a scan multiplexer in front of each asynchronously
  cleared register that is not a synchronizer stage, stitched into its clock's chain.
* Scan chains are re-ordered after the clock tree, by leaf net and clock gate, so that links join registers of
  the same branch. In releases 1.0 to 1.2, 1,160 of the partition's 1,710 hold buffers sat on scan links (run
  ``channel_hold_budget_1``). The aim is at most a quarter of that.
* Leakage is recovered at the end by release 1.2's threshold-voltage swap, with its guard set before the run:
  no level's worst setup at SS in either mode, nor flat timing, below +16 ps (2% of the period), and hold at FF
  not below +7 ps.
* The trial at placement reads the worst 100 paths of each level at SS and classes them by cause: sizing and
  threshold, placement or floorplan, or logic depth. Logic depth is fixed in the RTL only where sizing and
  placement can't reach it, in a patch of its own that keeps every port's cycle behaviour.

What the closure rounds added (run ``grade_closure_1``):

* Setup repair at placement, with ideal clocks, so that placed timing reads near the routed result.
* Setup repair keeps 25 ps in hand and pays up to 20% of area for 1% of the period, since the repair of wires
  over the partitions at global route can leave the top far short; hold padding spends setup only down to
  20 ps.
* A register that launches one of the worst paths to an output port takes the SLVT cell of its footprint.
* Hold margins of 13 ps in the partition and 22 ps in the top, and the insert commands' inputs taken 45 ps
  early by the top's hold repair, because the hand-off's extraction, which sign-off shares, reads some hold
  paths shorter than the router's.
* After the swap, a setup and hold ECO by flavour on the routed layout, timed on both extractions.

Area and power recovery
=======================

Release 1.4 is release 1.3 with its surplus hold buffers taken out and its oversized cells made smaller, on
the routed databases, as one scripted stage per level. The boundary, clock trees, reset trees, the place of
every remaining cell and the function are release 1.3's, so release 1.4 takes its place in the chip. The levels
are ``clu_channel_1250_ar`` and ``clu_top_1250_ar``, held to the same locked 1.25 GHz limits. No target of the
specification is eased.

Release 1.3's top carries 10,557 hold buffers in 51,795 cells. Its hold repair kept a 22 ps margin because the
router's extraction, on which it repaired, reads some hold paths longer than the hand-off's, which sign-off
shares. On a scan link within one clock leaf the launch and capture registers share their clock path, and such
links hold 4,656 of the top's 5,065 scan-link buffers (``make hold-census``). The grade's setup repair kept
25 ps in hand and paid up to 20% of area for 1% of the period, so cells far from the critical paths are larger
than their loads need.

Timing of each change
---------------------

The stage times both modes at SS and FF on both extractions of release 1.3's layout, the hand-off's and the
router's, as eight scenes. A change stands only where it keeps its targets in all of them. The guard band is
set before the run. Sign-off must read every level's worst setup at SS, in both modes and in flat timing, at
+16 ps or more (2% of the period), and hold at FF at +7 ps or more. A net that the stage changes is the timer's
estimate until it is routed, so the stage keeps 5 ps of setup and 3 ps of hold over those figures: 21 ps and
10 ps. Each pin's target is the lesser of the guard and its own slack before the stage.

Hold buffers
------------

The hold buffers are the instances that hold repair inserted. They are tried one at a time, the one with the
most hold slack first. A trial moves the buffer's loads onto its input net. The move stands if every moved load
keeps its hold and setup targets, every other load of the input net keeps its setup target, and the driver's
output slew stays under 150 ps. Otherwise it is taken back. A buffer whose removal stands is deleted with its
output net.

Buffers are not tried where a removal would change what the neighbours of the level see:

* between a port and its first register, or between its last register and a port, in the top. Sign-off counts
  a port budget from a clock arrival of its own, which read the top's insert command inputs 43 ps shorter than
  the grade's flow did.
* between the partition's last registers and its outputs, so that the clock-to-output figures of its views,
  which the top's hold checks read, stay. Between its inputs and its first registers a buffer may go where the
  partition's own hold against its minimum input delays keeps the guard. The view's hold requirement at that
  pin then rises by what the buffer took, and the top delivers at least 13.1 ps over each minimum
  (``make boundary-budgets``), so the top's hold there keeps the guard and that margin too.
* in the logic before a macro's input pin. For a partition this keeps the boundary budgets. An SRAM's hold
  check is its view's flat 50 ps at the typical corner, which the specification counts as an estimate, so the
  buffers in front of it stay.

The rest of the top's hold buffers are tried, and so are the partition's between its registers.

Scan links are judged in shift mode like any other path, and the shift scenes at FF are among the hold scenes.
The scan-shift simulation of the final netlists checks every chain.

Smaller cells
-------------

A standard cell may take the next smaller drive of its own kind: the same function, pins and flavour, no wider,
so that it stays where it is. Only drives that the level's repair may use are taken (no ``xp`` or ``x1p``
cells). Registers are not resized, since their clock pins load the trees. The clock network, the reset trees
(every buffer and inverter before a register's clear or set pin, and every cell on a reset assertion path),
cells held by dont_touch other than the hold buffers, the port paths and every cell on a port path's net, and
the logic before a macro's input keep their masters.

Sizing runs in rounds. In each round every candidate whose output has at least 35 ps of setup slack goes down
one drive. A cell whose output then falls under 25 ps of setup, or whose output slew passes 150 ps (half the
kit's limit), goes back and stays. 25 ps is what the grade's setup repair kept in hand. It covers the rerouting
of the cell's nets. A smaller cell loads its driver less and can make the driver's other paths faster, so a
hold path that falls under its target gives back the resized cells that load its nets. A setup path that the
estimated wires read under its target gives back the resized cells on its nets in the same way.

Routing and verification
------------------------

Every net that lost a buffer, and every net of a resized cell, whose pins are drawn elsewhere, loses its wires
and is routed again. The router may move neighbouring wires, clock nets among them, to make room, and the stage
counts every net whose wiring changed. Fill goes back into the freed sites. Most neighbours are RVT after the
grade's swap, and filler placement leaves a site empty where no filler of its neighbours' flavour is listed, so
the level's fill list gains the RVT fillers. The stage then extracts the result both ways and runs the grade's
ECO by flavour, which raises any setup path that the new routes left under 18 ps and lowers any hold path under
10 ps, without moving a wire. It reads the routed nets on both extractions, which agreed with sign-off within
about 1 ps, so 2 ps over sign-off's guard is enough there, and an LVT cell that it raises leaks about ten times
its RVT twin: with a 21 ps target the partition's first run ended above release 1.3's leakage. Last, it times both new extractions and fails where setup is under +16 ps or
hold under +7 ps. The partition is recovered first. Its views are written again, and the top is timed on them.

Sign-off holds each level with ``[frozen]`` against release 1.3's final DEF: ports, pins, pin order, outline,
clock tree and logic, and the layers that carry only power (V7 to M9 in the top, none in the partition). The
goals are set from the stage's own counts: no cell moved, cells removed and resized and nets rerouted at most
what the stage reports, and leakage not above release 1.3's. Every own check of release 1.3 runs again on the
1.4 layouts. The clock report is judged against its limits, and its figures are compared with release 1.3's,
since the trees' cells and loads do not change but some of their wires may.

Release 1.5
===========

Release 1.5 changes the top's RTL (commands held after a core reset, the AHB front end's core reset registered
once more in fab_clk, and the record of outstanding reads in the AXI master), so it is built again from
synthesis by the grade's flow, from the same constraints, settings and scripts, and then taken through the
recovery stage above. The partition's RTL is unchanged, and both runs give release 1.3's and release 1.4's
partition file for file. The top keeps release 1.4's ports, pins, pin order, outline and power grid, which
sign-off holds with ``[frozen]`` against release 1.4's final DEF.

At the top, ``port_clk0`` to ``3`` reach no register of the top's own, so the port budgets of the scan inputs,
which the top timed in function mode, count from an ideal clock about 137 ps before the partition's mean
arrival. The core clock's budgets count from the top's registers alone, earlier than the mean with the
partitions' registers. Flat timing reads such paths as they are. So, after its ECO by flavour, the recovery
stage times the top flat with its four partitions at SS in function mode, raises every top cell between the
first and last instance of a path under 18 ps one flavour, and puts the raises into the database only where
the top's own hold on both extractions keeps its floor. Registers, clock cells and the partitions keep their
cells. The routed check and the final stages follow as in release 1.4.

Release 1.6
===========

Release 1.6 sets the miss-table depth in one place, the package ``clu_config``, from which both the channels
and the AXI master take it. Before, the AXI master sized its record of outstanding reads by a constant of its
own, so a block built at a depth above 37 dropped the beats of entries 37 and up, and the drain after a core
reset never ended. ``clu_channel`` keeps the depth as a local parameter, because a hardened partition is
instantiated without parameter overrides.

At the built depth of 37 synthesis gives release 1.5's netlists of both levels byte for byte, so release 1.6
keeps release 1.5's layout. The routed netlists of both levels are proved equal to release 1.6's RTL by the
equivalence checker, and sign-off's own comparison of the final netlist with the RTL runs on the new
configurations. The bench's case ``depth_fill`` runs at the end of ``test=miss`` at the built depth, and alone
on a copy built at 48, where it fails on release 1.5's RTL. The stray-beat cases of ``test=errors`` send beats
on every channel's read IDs, with another channel's read of the same entry and bucket waiting on AR.

Protocol models
===============

Cache coherence and the replay rules of the host protocol are the block's main hazards, so they were
model-checked with Rumur before the bank and miss-table RTL. ``make model`` builds and runs both models, and
for each rule a variant with that rule turned off, which must fail. It takes about nine minutes on four
threads: 95 s for the message model, 273 s for the pipeline model and 90 s for the variants.

* The message model (``model/murphi/clu_messages.m``) has two channels, one bank with one set of two ways,
  host memory whose reads and writes are not ordered against each other, and the insert engine on two buckets
  and two keys. A message that its receiver does not expect is an error.
* The pipeline model (``model/murphi/clu_bank_pipeline.m``) steps one bank cycle by cycle with its tag SRAM,
  read-modify-write, fill table, pending-write table, allocator priorities and the fab-reset cleanup with
  ``fill_block``, and only the stalls and bypasses stated here.

Both check ownership and data (a cached bucket equals host memory unless a write to it is pending, a hit names
a bucket that held the key during the lookup, no two fill entries share a bucket or an ARID), order (a
relocated key is never reported missing, no stale fill is installed) and progress (from every state every
lookup and command can finish).

.. list-table::
   :header-rows: 1
   :widths: 24 36 16 10 14

   * - run
     - settings
     - states
     - time
     - result
   * - messages_resets
     - one fab or core reset, one command, progress checked
     - 2,526,424
     - 59 s
     - no error
   * - messages_commands
     - no reset, two commands
     - 7,088,004
     - 36 s
     - no error
   * - pipeline_writes
     - one fab reset, two slot writes
     - 15,974,215
     - 162 s
     - no error
   * - pipeline_progress
     - one fab reset, one slot write, progress checked
     - 2,696,831
     - 111 s
     - no error

Each rule below was turned off in turn, and the model fails as it must. Each failing run stops on its first
counterexample, in under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - rule turned off
     - run
     - failure
   * - fab reset also resets the host port
     - messages_no_host_port_reset
     - a B response reaches an engine with no write
   * - drain after core reset
     - messages_no_core_drain
     - a B response from before the reset reaches the new engine
   * - lookups wait for ``LOOKUP_EN``
     - messages_no_lookup_gate
     - a live key is reported missing after a core reset
   * - failed write skips the rest of its command
     - messages_no_skip_on_error
     - a MOVE whose destination write failed loses its key
   * - ``fill_block`` during cleanup
     - messages_no_fill_block, pipeline_no_fill_block
     - a stale fill entry installs another bucket's data
   * - stray beat dropped after the abort
     - messages_no_stray_drop, pipeline_no_stray_drop
     - a host beat reaches a channel part that expects none
   * - move mark
     - messages_no_marking
     - a lookup overlapping a MOVE reports a miss
   * - retry without limit
     - messages_single_retry
     - with one retry per entry, two moves of one key give a miss
   * - no grant after a read-modify-write
     - pipeline_no_rmw_block
     - an SRAM read in the cycle of the tag write
   * - pending write kills fill entries
     - pipeline_no_fill_kill
     - a beat read before a write installs old data after the invalidate
   * - ``host_abort`` seen with at most one register of lag
     - pipeline_late_abort
     - with two cycles of lag, two live fill entries share an ARID

What had to be decided
----------------------

* The retry has no counter. Read as one retry per entry, the rule fails when a key is moved twice in a row
  while the retry's reads are in flight. Each mark now gives one retry.
* A host beat already in the bank pipeline when ``host_abort`` ends its bucket reaches the channel after the
  abort. The channel drops it, and the entry is held until ``host_abort`` falls, so it cannot be reused while
  such a beat can still arrive.
* ``fill_block`` and ``host_abort`` fall in the same cycle, and the channels see ``host_abort`` at most one
  register later.
* ``ins_cmd_ready`` is low during the fab-reset cleanup.
* The liveness of a fill entry is checked when the allocator routes the beat. Checking it again at the tag
  write, as the bank does, is not needed for coherence, because the invalidate that follows BRESP comes after
  the install in the same bank, but it is harmless.

What the models leave out
-------------------------

The models were cut down until each model's runs take under five minutes together.

* Message model: one slot per bucket, both buckets in one set, the two keys with their A and B buckets swapped,
  one miss-table entry per channel, at most two commands and at most one reset per run, no read errors, the
  cache kept per bucket (the way choice is the pipeline model's), and the pending-write entry, fill kill and
  write send taken as one step. The connection manager issues a command only when no write of an earlier
  command can still land.
* Pipeline model: one bank, one set, three buckets, two channels with one entry each and one bucket per lookup
  (the A and B pair is the message model's), at most two slot writes and one fab reset, no core reset (the tag
  clear from a random word is covered once at start), no retries, and one host, fab or engine event per cycle.
  With one bank the response-slot rule across banks is not covered, and the testbench checks it with an
  assertion.
  The 32-cycle tail of the cleanup is modelled as "no host beat left in the pipeline". The channel decides at
  the slice register with ``host_abort`` unregistered, which keeps the same two-cycle lead of the fill record
  over the fetch decision as the design's input register and compare stage.

Every counterexample is a bench case, listed with its run in the design review.
