make signoff from a clean checkout, first run
=============================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit ``88942f9`` in an empty build
folder: synthesis of both levels, the equivalence checks, both layouts to GDS with their views, the sign-off
command on the partition and then the top, and the project's own checks. It took 87 minutes. The final DEFs
of both levels have the same checksums as the working build's, so the layout repeats at a fixed thread count.

::

    PASS  signoff-clu_channel
    FAIL  signoff-clu_top
    PASS  clock-report
    FAIL  scan-shift
    FAIL  four-state
    PASS  flat-timing
    FAIL  hit-latency
    PASS  slvt-share
    PASS  idle-power
    PASS  floorplan
    signoff: 6 passed, 4 failed

Sign-off of the partition: SIGNOFF PASS, 26 checks (run ``channel_signoff_8``). Sign-off of the top: 28
checks pass, DRC and LVS among them, and only record failed::

    FAIL  record       21 of 22 items passed, 0 s
            fail cell_area_um2: 6762.8, recorded as 6563.8 (within 131)

The record had been renewed for the figures of size, slack, power and the bench, but not for placement and
routing. Neither level's lock was compared, since the clone has no locked limits beside it.

The three own checks failed on faults of their own, none in the design:

* scan-shift: the trace stopped after ``u_result.resp_sel_q`` in the partition, because repair had put a
  CKINVDCx16 on that flop's QN net and the trace followed only BUF, HB and INV cells. It also counted only INV
  cells as inverting. Both are mended, and the chains trace through.
* four-state: the RTL list lacked the models of INVx1 and AO22x1, which the reset synchronizer's bypass
  instantiates, so the simulator stopped at elaboration.
* hit-latency: its file list ``tb/bench.f`` had never been committed. make now writes ``build/sim/bench.f``
  from the RTL and bench files.

After the fixes (commit ``497f29c``) on the same layout: scan shift through all 4 chains of the partition and
all 20 of the top passes (0 of 128 bits wrong in each), the four-state check passes on the RTL and on the
netlists (14,371 samples of 27 control outputs, none unknown), and the hit latency is 11 core cycles from the
FIFO read against 12. Each check still refuses its bad case (``make scan-check-test xcheck-test
hit-latency-test``). The top's placement and routing figures were renewed in runs/signoff.csv.

Own figures of this run: core_clk 428.2 ps insertion and 88.4 ps skew derated, fab_clk 214.2 / 44.1 ps,
port_clk 188.3 / 54.6 ps; flat timing passes in both modes at SS and FF; SLVT 1.6% (partition) and 10.2%
(top); idle power 15.04% of full load at SS; floorplan check passes. The top's sign-off figures: setup
+73.0 ps, hold +5.3 ps, IR drop 0.93% (VDD) and 0.98% (VSS), an estimate with the SRAMs at 4 mW; 112,027
cells over all levels.
