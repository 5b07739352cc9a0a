================================
CAMBRILS-CLU interface
================================

The locator takes a 24-bit connection ID on each of four port request interfaces and returns, on the matching
result interface, the handle ``{bucket[21:0], slot[1:0]}`` where that ID lives in the host table, or a miss.
Software sets it up through an AHB-Lite slave, the connection manager changes the table through the insert
command interface, and the table is read and written over an AXI4 master. This document gives what is seen at
those ports and registers, fully enough to verify from. The design behind it is in the specification
(CAMBRILS-CLU specification).

A transfer on a valid and ready interface takes place on a rising edge of its clock where both are 1, and
what the port holds at that edge is taken. An offer may be withdrawn or changed at any edge before its
transfer. A pulse is one cycle long.

Chip ports
==========

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 1.125 GHz (888.8 ps) in releases 1.0 to 1.2, 1.25 GHz (0.8 ns) in release 1.3, synchronous with the
       transport engine and connection manager
   * - ``port_clk0``..``port_clk3``
     - in
     - 1
     - 781.25 MHz (1.28 ns), one per port, asynchronous
   * - ``fab_clk``
     - in
     - 1
     - 1.0 GHz host fabric clock, asynchronous; carries AXI4 and AHB-Lite
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``port_rst_n0``..``port_rst_n3``
     - in
     - 1
     - reset of port N's request side, active low
   * - ``fab_rst_n``
     - in
     - 1
     - fab domain reset, active low, asynchronous assertion, release synchronous to ``fab_clk``; must also reset
       the host's AXI and AHB ports
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - opens every clock gate and bypasses the reset synchronizers; 0 in function
   * - ``scan_in[19:0]``
     - in
     - 20
     - chains 4c to 4c+3 belong to channel c, 16 to 19 to the top (19 is the fab chain)
   * - ``scan_out[19:0]``
     - out
     - 20
     - as ``scan_in``

Port request and lookup result (N = 0 to 3)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``reqN_valid``
     - in
     - 1
     - ``port_clkN``
     - request offered
   * - ``reqN_ready``
     - out
     - 1
     - ``port_clkN``
     - request taken on this edge if valid; low while either side is in reset, the FIFO is full or lookups
       are not running
   * - ``reqN_id``
     - in
     - 24
     - ``port_clkN``
     - connection ID
   * - ``reqN_tag``
     - in
     - 8
     - ``port_clkN``
     - returned with the result
   * - ``resN_valid``
     - out
     - 1
     - ``core_clk``
     - result pulse; there is no ready
   * - ``resN_hit``
     - out
     - 1
     - ``core_clk``
     - the ID was found
   * - ``resN_err``
     - out
     - 1
     - ``core_clk``
     - a host error or a fab reset ended the lookup
   * - ``resN_handle``
     - out
     - 24
     - ``core_clk``
     - ``{bucket, slot}`` on a hit, else 0
   * - ``resN_tag``
     - out
     - 8
     - ``core_clk``
     - the request's tag

Insert commands
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - meaning (all on ``core_clk``)
   * - ``ins_cmd_valid``
     - in
     - 1
     - command offered
   * - ``ins_cmd_ready``
     - out
     - 1
     - command taken on this edge if valid
   * - ``ins_cmd_op``
     - in
     - 2
     - 0 INSERT, 1 DELETE, 2 MOVE, 3 reserved
   * - ``ins_cmd_key``
     - in
     - 24
     - key written by INSERT and MOVE
   * - ``ins_cmd_src``
     - in
     - 24
     - handle cleared by DELETE and MOVE
   * - ``ins_cmd_dst``
     - in
     - 24
     - handle written by INSERT and MOVE
   * - ``ins_cmd_tag``
     - in
     - 8
     - returned with done
   * - ``ins_done_valid``
     - out
     - 1
     - done pulse, one for every command taken, in order
   * - ``ins_done_tag``
     - out
     - 8
     - the command's tag
   * - ``ins_done_err``
     - out
     - 1
     - the command did not complete: reserved op, write error or fab reset

AXI4 master (``fab_clk``)
-------------------------

Every transfer is a single 16-byte beat. ARLEN and AWLEN are 0, ARSIZE and AWSIZE are 4 (16 bytes), ARBURST
and AWBURST are INCR, and WLAST is 1. None of these has a port, and RLAST is not used.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1
     - read address handshake
   * - ``axi_arid``
     - out
     - 10
     - ``{0, channel[1:0], entry[5:0], sel}``
   * - ``axi_araddr``
     - out
     - 48
     - ``TABLE_BASE + 16*bucket``, 16-byte aligned
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1
     - read data handshake
   * - ``axi_rid``
     - in
     - 10
     - ID of the read answered
   * - ``axi_rdata``
     - in
     - 128
     - the bucket, slot s at bits ``32*s+31 : 32*s``
   * - ``axi_rresp``
     - in
     - 2
     - OKAY, or an error for that bucket
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1
     - write address handshake
   * - ``axi_awid``
     - out
     - 10
     - ``{1, 0, ins_cmd_tag[7:0]}``
   * - ``axi_awaddr``
     - out
     - 48
     - bucket address, 16-byte aligned
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axi_wdata``
     - out
     - 128
     - the slot word in all four 32-bit lanes
   * - ``axi_wstrb``
     - out
     - 16
     - ``4'b1111 << (4*slot)``
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axi_bid``
     - in
     - 10
     - not checked, since one write is outstanding
   * - ``axi_bresp``
     - in
     - 2
     - OKAY, or an error for the write

AHB-Lite slave (``fab_clk``)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave selected
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ start an access; IDLE and BUSY get a zero-wait OKAY
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - only word (3'b010) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - bus ready
   * - ``ahb_hreadyout``
     - out
     - 1
     - low while the access crosses to ``core_clk`` and back
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR on the two-cycle error response
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Register map
============

Registers live in ``core_clk`` and are reached through the AHB slave. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 58

   * - address
     - name
     - access
     - fields and reset value
   * - 0x0000
     - ID
     - RO
     - 32'h434C_5501
   * - 0x0004
     - CTRL
     - RW
     - [0] LOOKUP_EN; [6:1] FORCE_ON, gate force-on for channel 0, 1, 2, 3, the bank array and the insert
       engine. Reset 0
   * - 0x0008
     - STATUS
     - RO
     - [0] INIT_DONE, the tag clear has finished; [1] HOST_QUIET, no drain after a core reset and the fab
       domain not in reset; [2] RUN, lookups running (LOOKUP_EN and INIT_DONE and HOST_QUIET and not
       CLEANUP); [3] CLEANUP, fab-reset cleanup active; [9:4] GATE_OPEN, the six gate enables in the order of
       FORCE_ON; [10] INS_BUSY
   * - 0x000C
     - IDLE_LIMIT
     - RW
     - [15:0] idle cycles before a region's gate closes. Reset 16
   * - 0x0010
     - BASE_LO
     - RW
     - [31:4] table base address bits 31:4; [3:0] read 0. Reset 0
   * - 0x0014
     - BASE_HI
     - RW
     - [15:0] table base address bits 47:32. Reset 0
   * - 0x0100 + 4 * i
     - SEED_A[i]
     - RW
     - i = 0 to 23, [21:0] row i of seed A. A write goes to all four channels; a read returns channel 0's
       copy. Reset 0
   * - 0x0180 + 4 * i
     - SEED_B[i]
     - RW
     - as SEED_A, for bucket B
   * - 0x0200 + 0x20 * c
     - CH_LOOKUPS[c]
     - RO
     - results sent by channel c, 32 bits, wraps
   * - 0x0204 + 0x20 * c
     - CH_HITS[c]
     - RO
     - hit results of channel c
   * - 0x0208 + 0x20 * c
     - CH_MISSES[c]
     - RO
     - miss results of channel c
   * - 0x020C + 0x20 * c
     - CH_ERRORS[c]
     - RO
     - error results of channel c
   * - 0x0210 + 0x20 * c
     - CH_STATUS[c]
     - RO
     - [5:0] live miss-table entries; [6] gate open, as the read finds it (the read then opens it); [7] lookups
       enabled in the channel
   * - other
     -
     -
     - reads 0, writes ignored, OKAY

Reserved bits read 0 and ignore writes. Every register, the table base and the seeds included, takes its reset
value with the core reset. After a core reset the host must therefore write BASE_LO, BASE_HI and both seeds
again, and IDLE_LIMIT where 16 cycles is not wanted, before it sets LOOKUP_EN. BASE_LO and BASE_HI may be
changed only after a core reset, before LOOKUP_EN is set, because the cache keeps buckets read from the old
table until a core reset clears it. No register is changed by a port or fab reset.

Lookups
=======

A request is taken into the channel's FIFO (8 entries, behind a two-entry input stage) on a ``port_clkN`` edge
with ``reqN_valid`` and ``reqN_ready``. ``reqN_ready`` is low while the port side or the core side is in reset,
while the FIFO clear handshake after either reset has not finished, while the FIFO is full and while RUN is low
(as seen through a synchronizer in ``port_clkN``).

The channel reads its FIFO only while RUN is 1, and reads at most one request every two core cycles. Every
request read from the FIFO gets exactly one result pulse on ``resN_``, unless a core reset comes first.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 30 30

   * - result
     - ``hit``
     - ``err``
     - ``handle``
     - when
   * - hit
     - 1
     - 0
     - ``{bucket, slot}``
     - one bucket holds the ID; the lowest matching slot, and A before B when both hit in the same cycle
   * - miss
     - 0
     - 0
     - 0
     - both buckets answered without the ID, and no move of the ID was under way
   * - error
     - 0
     - 1
     - 0
     - no hit, and a bucket ended with RRESP other than OKAY or was ended by the fab-reset cleanup

* A hit from the cache loads the result register 10 ``core_clk`` edges after the edge that loads the FIFO read
  register when bucket A holds the ID, and 11 when only bucket B holds it, since B is issued and compared one
  cycle after A. Both figures are without contention.
* Seen from the ports, a request taken at a ``port_clkN`` edge reaches the FIFO read register after the input
  stage and the FIFO write (one more ``port_clkN`` edge), the two-flop pointer synchronizer and the read
  decision, at most six ``core_clk`` edges at the specified clock ratio. On a channel whose clock gate is closed
  the read waits for the gate to pass an edge, which adds one. A cache hit therefore returns at most 16
  ``core_clk`` edges after the request handshake from bucket A and 17 from bucket B, or 17 and 18 when the
  channel's gate was closed. The bench checks the bound for hits in bucket A with every gate forced open.
* Results of one channel are not in request order: a hit can overtake an earlier miss. ``resN_tag`` names the
  request.
* The handle names the bucket that held the ID when it was read, from the cache or from the host. Slot fields
  other than valid and bits 23:0 are ignored.
* The counters CH_LOOKUPS, CH_HITS, CH_MISSES and CH_ERRORS count results as they are sent.
* Sustained rate: with every lookup hitting and no bank conflict, every channel completes at least 500 lookups
  per 1,000 core cycles, averaged over a run. With hits in both buckets a channel's results come 1 or 3 cycles
  apart, so any 1,000 cycles hold at least 499.

Outcomes with commands
----------------------

* A lookup read from the FIFO after a command's done sees the table after that command.
* A lookup that overlaps a command (read from the FIFO before the done, result after the command was taken)
  may see the table before or after it, or the state between the two writes of a MOVE.
* A key being moved is never reported missing. A hit may name the source or the destination of an overlapping
  MOVE.
* A lookup that overlaps a failed command may see the written slot either way, because the write may or may not
  have reached memory.

The reference model (``model/clu_model.py``) gives the set of results allowed for a lookup from the table states
that it overlaps.

Insert commands
===============

A command is taken on a ``core_clk`` edge with ``ins_cmd_valid`` and ``ins_cmd_ready``. The engine holds one
command until its done, so ``ins_cmd_ready`` stays low from the transfer until the done pulse, and is high
again in the cycle of the done pulse. The next command can therefore be taken on the edge that samples the
done. ``ins_cmd_ready`` is also low during a core reset, during the fab-reset cleanup (STATUS.CLEANUP), and
while the engine's clock gate has not yet passed an edge since it opened. A command offered to a gated engine
opens its gate and is taken on the second edge after the first edge that samples ``ins_cmd_valid``.

After a core reset, power-up included, ``ins_cmd_ready`` stays low until CTRL.LOOKUP_EN has been set to 1,
so that no command writes the table before software has written BASE_LO and BASE_HI again. From then on it
follows the rules above, and clearing LOOKUP_EN later does not hold commands off again.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - op
     - writes, in order
     - done
   * - INSERT
     - slot ``dst`` := ``{1, 7'b0, key}``
     - after its BRESP and the invalidate of ``dst``'s bucket
   * - DELETE
     - slot ``src`` := 0
     - after its BRESP and the invalidate of ``src``'s bucket
   * - MOVE
     - slot ``dst`` := ``{1, 7'b0, key}``, then slot ``src`` := 0; ``mv_active`` with ``key`` for the whole
       command
     - after the second BRESP and invalidate
   * - reserved
     - none
     - at once, with ``ins_done_err``

* Every command taken gets exactly one done pulse, in order, with its tag, unless a core reset comes first.
* A write that gets BRESP other than OKAY ends the command: its bucket is still invalidated, the remaining
  writes are skipped and done comes with ``ins_done_err``. A MOVE whose destination write fails keeps its source.
* After a done with ``ins_done_err`` every slot the command wrote, or tried to write, is unknown, and the
  connection manager must rewrite it before relying on it.
* The engine does not read the table. It does not check that ``src`` holds the key, that ``dst`` is free or
  that ``dst`` lies in one of the key's hash buckets. A key put outside both of its buckets is never found.
* A done means every lookup read from the FIFO after it sees the command's effect.

AXI4 master
===========

* Reads: one per fetch, with a unique ID. A channel can have two reads per miss-table entry outstanding, so up to
  ``8 * MISS_DEPTH`` reads (296 at the built depth of 37, 384 at the largest allowed depth of 48) may be
  outstanding at once. The host may return them in any order and may hold ``axi_arready`` low.
* ``axi_rready`` is high whenever the input register can take a beat, and always while the fab side drains after
  a core reset.
* The R path takes at most one beat a ``fab_clk`` cycle. A bank of the cache takes a beat at most every third
  core cycle (every fourth after an install), and the beats reach the banks in arrival order through one holding
  register, so a beat for a busy bank holds up those behind it. A beat that no fill entry waits for goes to its
  own channel's bank. At release 1.6's clocks (``core_clk`` 0.8 ns, ``fab_clk`` 1.0 ns) the R path takes about
  0.75 to 0.79 beats a ``fab_clk`` cycle when they are spread over the four channels, and 0.54 to 0.57 when
  they are all one channel's (run ``miss_rate_1``). While it is behind, ``axi_rready`` is low.
* A beat with RRESP other than OKAY gives that bucket an error and installs nothing.
* Writes: one at a time. ``axi_awvalid`` and ``axi_wvalid`` rise together, each is held until its own handshake,
  and the next write waits for the BRESP and the invalidate of the last.
* The host's reads and writes need not be ordered against each other, with one exception that the locator relies
  on: a read accepted after the BRESP of a write to the same bytes returns the written data or newer.
* An R beat whose RID names no outstanding read is a protocol error. It is dropped. A read is outstanding after
  its AR handshake until its R beat is taken, so a beat taken on the handshake's own edge, or before it, does
  not answer that read.

AHB-Lite slave
==============

* An access is a NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready``. The slave holds ``ahb_hreadyout``
  low while the access crosses to ``core_clk`` and back, about 10 fab cycles, and answers OKAY. Zero wait states
  are not provided.
* ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero, gets the two-cycle ERROR response and is not
  performed.
* While the core domain is in reset, as seen in ``fab_clk``, every access gets the two-cycle ERROR response and is
  not performed. An access in flight when the core reset is seen also ends with the two-cycle ERROR response,
  and a write ended this way may or may not have been performed.
* Unmapped addresses read 0, ignore writes and answer OKAY.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - lookup of a key and INSERT of that key into its bucket
     - read after the done: hit. Overlapping: hit or miss
   * - lookup of a key and DELETE of it
     - read after the done: miss. Overlapping: hit or miss
   * - lookup of a key and MOVE of it
     - hit, naming the source or the destination; never a miss
   * - lookup and a command on another key in the same bucket
     - the lookup's result is that of the table before or after the command; only the written slot differs
   * - lookups of one bucket from several channels at once
     - each gets its own response. The order between channels is free. One fill is cached, the others' beats
       are compared but not installed
   * - two requests with the same ID in one channel
     - each gets one result; the order of the results is free
   * - fills of two buckets of one set
     - both are cached, in different ways
   * - a fill in a set whose two ways are valid
     - replaces the victim way (first in, first out); a hit does not change the victim
   * - a fill and an invalidate of one bucket
     - a fill whose read was served before the write is never installed after the invalidate; a lookup read
       after the done never sees the old data
   * - bank conflicts
     - one grant per bank per cycle: host beat, then invalidate, then lookups round robin among the channels.
       A lookup that loses waits in its request register. Results of different channels keep no order
   * - a host beat and a lookup of the same channel in one cycle
     - the beat is granted; the lookup waits at least one cycle
   * - fetches of several channels
     - round robin onto AR; the order of reads on AR is free
   * - seed writes while lookups run
     - a lookup hashing in the same cycles may use a mix of old and new rows and report a miss for a present key.
       Seeds must be changed only with LOOKUP_EN = 0 and no lookup in flight (STATUS.RUN = 0 and every
       CH_STATUS[c][5:0] = 0)
   * - LOOKUP_EN cleared while lookups run
     - no new FIFO reads; lookups in flight finish and send their results; requests wait in the FIFO
   * - AHB access and core reset
     - ERROR while the reset is seen; an access in flight at the reset ends with ERROR
   * - command and core reset
     - the command in hand is lost with no done; a write already sent may still reach memory
   * - command and fab reset
     - the command in hand ends with ``ins_done_err``; a write already sent may or may not have reached memory
   * - lookup and port reset
     - requests still in that port's input stage or FIFO are dropped with no result; requests already read get
       their results
   * - lookup and fab reset
     - a lookup that waits for a host beat, or has not yet sent its fetch, ends with ``err``; one that hits in
       the cache completes normally

Resets
======

Each reset is asserted asynchronously and resets its own domain alone. ``core_rst_n`` and ``port_rst_nN`` are
released through a synchronizer in each domain that they reach. ``fab_rst_n`` must be released synchronously to
``fab_clk``, as AMBA systems release HRESETn: it rises within the AHB inputs' budget after a ``fab_clk`` edge (at
most 500 ps after the edge, as the functional constraints give it), so that the host's masters and the AHB front
end leave reset on the same edge. The rest of the fab domain still takes it through its synchronizer. The minimum assertion is 8 cycles of the reset's own clock. That is enough because every
synchronizer that carries a reset into another domain asserts asynchronously and so sees any pulse, the domain's
own registers see at least two edges of their synchronized reset, and everything that must finish after release
(the FIFO clear handshake, the tag clear, the host drain and the fab-reset cleanup) is held by state that the
reset sets, not by its length. The resets may be asserted in any order and overlap in any way.

No port accepts or offers a transfer while the logic behind it is in reset, from the moment the reset pin is
asserted. The readies and valids below are cleared asynchronously by the assertion, so they are low at every edge
of the port's clock after the pin falls, but for the window given below:

* ``reqN_ready`` is low while the port side or the core side of that FIFO is in reset or clearing. It falls when
  ``port_rst_nN`` or ``core_rst_n`` falls,
* ``ins_cmd_ready`` is low in a core reset and falls with ``core_rst_n``. After the release it stays low until
  CTRL.LOOKUP_EN has been set (Insert commands),
* the AHB slave answers ERROR in a core reset,
* in a fab reset the AXI master drives no valid and no ready (``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
  ``axi_bready``, ``axi_rready``), from the fall of ``fab_rst_n``, and the host's ports are in reset with it.
  The readies rise when the fab domain's synchronizer releases it, two ``fab_clk`` edges after the pin rises.

The fall is asynchronous and takes time to cross the die, so a transfer at an edge within a window after the
pin falls has no defined outcome. The window, measured from the pin's fall to the output's fall at the slow
corner, is:

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - reset
     - outputs
     - releases 1.1, 1.2
     - releases 1.3 to 1.5
   * - ``port_rst_nN``
     - ``reqN_ready``
     - 0.8 ns
     - 0.8 ns
   * - ``core_rst_n``
     - ``req0_ready``..``req3_ready``, ``ins_cmd_ready``
     - 1.2 ns
     - 0.8 ns
   * - ``fab_rst_n``
     - ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``, ``axi_bready``, ``axi_rready``
     - 1.5 ns
     - 1.0 ns

In releases 1.3 to 1.5, at 1.25 GHz, no window is longer than one period of the core clock (port and core
resets) or of ``fab_clk`` (fab reset).

A request or command offered at a later edge is not taken, and the sender offers it again after the reset. The
host's AXI port is in reset with ``fab_rst_n``, so it takes no transfer within that window either. A result or done that the block gives at the first edge after ``core_rst_n`` falls belongs to work
finished before the reset and is valid. In a fab reset the core side is not in reset: ``ins_cmd_ready`` and
``reqN_ready`` fall once the core side sees the fab reset (RUN is 0), and a command or request taken before then is
answered (``ins_done_err``, or a result with ``err``) as the table below says.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - reset alone
     - what it does
     - after release
   * - ``port_rst_nN``
     - resets port N's request side. Both FIFO pointers are cleared and unread requests dropped;
       ``reqN_ready`` is low. Lookups already read from the FIFO finish and send their results. Nothing else
       changes
     - ``reqN_ready`` rises once the core side has confirmed the clear and RUN is 1
   * - ``core_rst_n``
     - resets the channels' core side, banks, allocator, insert engine and register file. Lookups and the
       command in hand are lost with no result or done. Every request FIFO is cleared and ``reqN_ready`` is low.
       AHB accesses get ERROR. Writes and reads already sent to the host still complete there, and the fab side
       drops their beats
     - the tags are cleared (INIT_DONE after about 256 cycles), the drain ends when the host has answered every
       old transaction, and HOST_QUIET is set within 5 ``fab_clk`` and 4 ``core_clk`` edges of the last old
       beat or response. LOOKUP_EN, the table base and the seeds are 0. Software must rewrite
       the table base and the seeds and then set LOOKUP_EN, and until then ``reqN_ready`` and ``ins_cmd_ready``
       stay low
   * - ``fab_rst_n``
     - resets the AXI master and the AHB front end. The host's AXI and AHB ports must be reset with it. The core
       side runs the cleanup: fill entries freed, pending-write buckets invalidated, waiting lookups ended with
       ``err``, the command in hand ended with ``ins_done_err``. RUN and ``ins_cmd_ready`` are low. Registers keep
       their values
     - lookups and commands resume by themselves 32 core cycles after the core side sees the release, with
       LOOKUP_EN still set

A reset ends for the logic behind a request port or the command port when that domain's synchronizer releases
it on the second edge of the domain's clock after the reset pin rises, so the logic acts from the third edge on.
These ports show it through their ready. The AHB front end is released by ``fab_rst_n`` itself and samples every
address phase from the first ``fab_clk`` edge after the pin rises. While the logic behind it is still leaving
reset, it holds the access in its data phase with HREADYOUT low and then completes it normally: a write is
performed and a read returns the register's current value, with OKAY. It answers ERROR only in a core reset or for
a size other than 32 bits or an unaligned address, as above. While ``fab_rst_n`` is low, HREADYOUT is high and
HRESP is OKAY.

In the first cycle after any reset ends, a transfer offered on any port is either taken and served normally or
held off by its ready (or, for AHB during a core reset, answered with ERROR). No transfer is lost once taken,
except as stated above for a core reset.

Partition ports
===============

``clu_channel`` has the ports below. Every output comes from a register. Every input goes straight into a
register, except ``bkq_grant`` and ``fch_ready``, which drive only the enable of the register they control.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``port_clk``
     - in
     - 1
     -
     - port clock, north edge
   * - ``port_rst_n``
     - in
     - 1
     -
     - port reset, raw; synchronized inside
   * - ``req_valid``, ``req_ready``, ``req_id``, ``req_tag``
     - in, out, in, in
     - 1, 1, 24, 8
     - ``port_clk``
     - port request, as ``reqN_``
   * - ``res_valid``, ``res_hit``, ``res_err``, ``res_handle``, ``res_tag``
     - out
     - 1, 1, 1, 24, 8
     - ``core_clk``
     - lookup result, as ``resN_``
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, centre of the south edge
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, raw; synchronized inside
   * - ``bkq_valid``, ``bkq_bucket``, ``bkq_entry``, ``bkq_sel``
     - out
     - 1, 22, 6, 1
     - ``core_clk``
     - bank request from the boundary request register
   * - ``bkq_grant``
     - in
     - 1
     - ``core_clk``
     - from the allocator in the same cycle; a transfer is ``bkq_valid`` and ``bkq_grant``
   * - ``bkr_valid``, ``bkr_status``, ``bkr_entry``, ``bkr_sel``, ``bkr_data``
     - in
     - 1, 2, 6, 1, 128
     - ``core_clk``
     - bank response from the top's slice register. Status 0 HIT, 1 MISS, 2 HOST, 3 ERROR
   * - ``fch_valid``, ``fch_bucket``, ``fch_entry``, ``fch_sel``
     - out
     - 1, 22, 6, 1
     - ``core_clk``
     - fetch request register; a transfer is ``fch_valid`` and ``fch_ready``
   * - ``fch_ready``
     - in
     - 1
     - ``core_clk``
     - from a register in the top, never dependent on ``fch_valid`` in the same cycle
   * - ``mv_active``, ``mv_key``
     - in
     - 1, 24
     - ``core_clk``
     - move broadcast, registered on the free branch
   * - ``run_enable``
     - in
     - 1
     - ``core_clk``
     - STATUS.RUN: FIFO reads may start
   * - ``host_abort``
     - in
     - 1
     - ``core_clk``
     - fab-reset cleanup: end every bucket that waits for a host beat with ERROR
   * - ``gate_force``, ``idle_limit``
     - in
     - 1, 16
     - ``core_clk``
     - this channel's FORCE_ON bit and IDLE_LIMIT
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``core_clk``
     - register access pulse, word address inside the channel
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``core_clk``
     - pulse exactly 2 cycles after ``cfg_valid``, with read data (0 for writes)
   * - ``busy``, ``gate_open``
     - out
     - 1, 1
     - ``core_clk``
     - live entry, FIFO not empty or gate open; this channel's gate enable
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     -
     - scan; chains 0 to 2 core, 3 port

Channel word addresses on ``cfg_`` are 0x00 to 0x17 for the SEED_A rows and 0x20 to 0x37 for the SEED_B rows
(RW), and 0x40 LOOKUPS, 0x41 HITS, 0x42 MISSES, 0x43 ERRORS and 0x44 STATUS (RO, as the CH registers in the
register map). Other addresses read 0.

A channel drops a bank response for a bucket that is not waiting for one, which happens only for a host beat
already in the bank pipeline when ``host_abort`` ended that bucket. An entry whose fetch was waiting or taken
when ``host_abort`` ended it is held until ``host_abort`` falls. One ended by a MISS during ``host_abort`` is
freed at once.
