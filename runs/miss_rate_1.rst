Miss bandwidth of four channels and the R path's beat rate
===========================================================

The specification gave each channel's ceiling, ``MISS_DEPTH / R``, but not what the four channels sustain
together, where they share the AXI R path. We measured both on release 1.6's RTL at the built depth of 37 and
on a copy whose package says 48, at release 1.6's clocks (``core_clk`` 0.8 ns, ``fab_clk`` 1.0 ns).

Method
------

The bench's case ``miss_rate`` (``depth/miss_rate.patch``, on copies of release 1.6's sources made by ``make
miss-rate``) has two variants. Both keep every check of the bench on, and every run ended in BENCH PASS.

* Sustained load. After bring-up the host holds ``axi_arready`` high and answers every read a fixed latency
  after its AR handshake, oldest first, one beat a ``fab_clk`` cycle, RRESP OKAY. The port of each named
  channel offers a lookup in every port cycle, with keys drawn from 2,000 that the table does not hold. Over
  core cycles 4,000 to 12,000 after the write that sets LOOKUP_EN (6,400 ns), the bench counts each channel's
  results at core edges and, at fab edges, the beats taken and the cycles with ``axi_rvalid`` high and
  ``axi_rready`` low.
* Drain. Both reads of every miss-table entry of the named channels are held at the host until all are
  outstanding, then released on one fab edge and answered in random order. The rate is the beats over the fab
  cycles from the first beat to the last; the case fails unless it counts ``2 * MISS_DEPTH`` beats a channel.

Results
-------

``make miss-rate`` on release 1.6's RTL, seeds 1 to 3: 21 runs in 19 s with four simulator threads each, two
at a time. Two more runs gave the same rows. Ranges are over the seeds and, for the percentages, over the channels:

.. code-block:: text

   depth  channels  latency  % of MISS_DEPTH / latency  R beats/fab cycle  rvalid & !rready  reads/result
   37     4         400      96.6 .. 100.3              0.643 .. 0.652     2.6 .. 2.9%       1.76 .. 1.80
   48     1         400      95.7 .. 97.0               0.207 .. 0.210     0                 1.80 .. 1.81
   48     2         400      97.3 .. 99.6               0.418 .. 0.421     1.3 .. 2.3%       1.77 .. 1.78
   48     4         400      90.4 .. 93.2               0.781 .. 0.790     19.6 .. 21.4%     1.78 .. 1.78
   48     4         800      99.7 .. 103.4              0.461 .. 0.464     2.1 .. 2.9%       1.84 .. 1.88

   drain  depth 48, 4 channels: 384 beats in 504 .. 512 fab cycles, 0.750 .. 0.762 a cycle
          depth 48, 1 channel:   96 beats in 168 .. 177 fab cycles, 0.542 .. 0.571 a cycle

At 48 with four channels the R path ran full: a beat waited with ``axi_rready`` low in a fifth of the fab
cycles, and each channel fell to about 91% of its ceiling. At 37, with one or two channels at 48, and with an
800 ns host at 48, it had room and the channels reached their ceilings.

Cause
-----

The input register takes one beat a ``fab_clk`` cycle, but the crossbar hands the beats to the banks in
arrival order through one holding register, and a bank takes a beat at most every third core cycle (every
fourth after an install). A beat for a busy bank holds up those behind it. With the banks picked at random,
that allows about 0.6 beats a core cycle, 0.75 a ``fab_clk`` cycle at these clocks. A beat that no fill entry
waits for goes to its channel's own bank, so one channel's beats crowd one bank and drain at about 0.55. Four
channels that all miss need ``8 * MISS_DEPTH`` beats per round trip: 0.74 a cycle at 37 and 400 ns, 0.96 at
48. The specification (Misses and fills) and the interface (AXI4 master) now state the limit.

Weak points
-----------

* The buckets of the 2,000 keys are partly cached, so a result took 1.76 to 1.88 reads rather than two, and the
  results run a few per cent above the misses; at 800 ns they exceed the ceiling. A pool much larger than the
  cache was not tried.
* At 800 ns one channel's entries turn over together about every 820 ns, and moving the window by 250 to 750
  cycles moved the result by about 8% (0.229 to 0.249 results a ns for the four channels, seed 1); at 400 ns by 1 to 3%. Three seeds
  understate that spread.
* The ceiling counts the host's latency only. The core side adds about 52 ns to a read ID's round trip (453 ns
  between uses of one ID with one channel at 400 ns).
* The window counts from the bench's record of the LOOKUP_EN write, not from the register in the design.
* The target was seen to fail on a log without a FIGURE line, on a log ending BENCH FAIL, and on release 1.5's
  RTL at 48 (``RATE_SOURCE_48=build/depth/before48``: entries left live, lookups unanswered, BENCH FAIL).
* Under the sustained load the host answers oldest first; a host answering due reads in random order was run
  only in the drain.
* Only the RTL was measured, at 0.8 ns; the 888.8 ps core clock of releases 1.0 to 1.2 and the netlists were
  not run. The measurement is outside CI.
