Release 1.0: make signoff from a clean checkout
===============================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a fresh clone of the release commit ``ffae533``, with an empty
build folder and an empty HOME, beside a CI run of the same commit for its first 15 minutes. It took 76 minutes
and passed every step, the hand-off timing and its bad case among them::

    PASS  signoff-clu_channel
    PASS  signoff-clu_top
    PASS  clock-report
    PASS  scan-shift
    PASS  four-state
    PASS  flat-timing
    PASS  hit-latency
    PASS  slvt-share
    PASS  idle-power
    PASS  floorplan
    PASS  handoff-timing
    PASS  handoff-timing-test
    failed steps: none
    signoff: 12 passed, 0 failed

    SIGNOFF PASS clu_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS clu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both final DEFs have the same checksums as those of run ``make_signoff_3`` and of the working build, and the
sign-off figures of the top are the same line for line. The clone has no locked limits, so lock was not
applicable in it; both levels passed lock in their release runs in the working tree on the same layout (runs
``channel_release_1`` and ``top_release_1``).

================================================ ==============================
figure                                           make_signoff_4
================================================ ==============================
partition setup at SS / hold at FF (sign-off)    +17.0 ps / +8.9 ps
top setup at SS / hold at FF (sign-off)          +56.3 ps / +7.3 ps
flat timing, core_clk setup SS / hold FF         +39.1 ps / +9.1 ps
core_clk insertion / skew, derated               426.7 ps / 91.2 ps
fab_clk, port_clk insertion / skew, derated      216.9 / 45.3 ps, 187.1 / 53.7 ps
idle power at SS                                 15.24% (7.98 of 52.39 mW)
SLVT share, partition / top                      2.58% / 10.22%
starting utilization, partition / top            58.1% / 52.7%
hit latency                                      11 core cycles
scan shift                                       20 chains
top from the hand-off alone, setup / hold        +39.6 ps / +9.1 ps
hand-off missing 20 nets' parasitics             refused
================================================ ==============================

Mutants: partition 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20. The partition's mutant 15 again ran into
the sign-off command's CPU limit on its proof and counts as a survivor (run ``channel_release_1``). Power, IR
drop and every path through an SRAM rest on the SRAMs' typical-only views and are estimates.
