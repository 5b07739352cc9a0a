Release 1.5: sign-off of the working build
==========================================

Both levels of release 1.5 as ``make respin`` builds them at commit ``2c94cf6`` (run ``respin_1``, run 2, with
the flat-timing ECO), 8 threads, signed off on their own configurations ``clu_channel_1250_respin`` and
``clu_top_1250_respin``, which include the locked 1.25 GHz limits unchanged, the partition first and the top on
the recovered partition's views. The partition is held with ``[frozen]`` against the grade run's partition and
the recovery's counts as goals, as release 1.4's was; the top against release 1.4's final DEF: ports, pins, pin
order, outline, and the layers V7 to M9, which carry only power::

    SIGNOFF PASS clu_channel_1250_respin: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL clu_top_1250_respin (not signed off): 27 passed; failed: power, ir, levels; not applicable: antenna, rebuilt, faults, record

The partition's first ``--record`` run failed its gate-level simulation, whose compile had been stopped from
outside (``make exited with -15``); its figures were written, and the next ``--release`` run passed all 29
checks. The top's ``--record`` run started while the partition's run had emptied its folder, so power, IR drop
and levels found no partition report; those three passed when run again with ``--record --only
power,ir,levels`` (134.75 mW, IR drop 1.47%, levels 1 of 1). The crossing check passed with the narrowed core
reset entries (9 of 9 items), and ``frozen`` held the top to release 1.4's boundary and power layers.

Figures against release 1.4
---------------------------

=================================== ======================== ========================
figure (sign-off unless named)      release 1.4              release 1.5, this run
=================================== ======================== ========================
partition setup / hold              +22.9 / +10.1 ps         +22.9 / +10.1 ps
top setup / hold                    +21.1 / +8.7 ps          +24.0 / +9.1 ps
flat timing, core_clk SS / FF       +19.2 / +10.8 ps         +18.4 / +9.7 ps
partition cells / area              24,409 / 4,022.1 um2     24,409 / 4,022.1 um2
top's own cells / area              46,147 / 6,044.9 um2     48,276 / 6,291.6 um2
top synthesis cells                 22,214                   24,020
partition power at TT               8.044 mW                 8.044 mW
top power at TT (SRAMs typical)     135.23 mW (estimate)     134.75 mW (estimate)
top leakage at TT                   1.5822 mW                1.5898 mW
core_clk insertion / skew           426.8 / 86.5 ps          415.0 / 89.6 ps derated
idle power, whole block, SS / TT    6.010 / 6.396 mW         6.051 / 6.374 mW
idle of full load, SS / TT          11.34% / 9.76%           11.53% / 9.84%
IR estimate, partition / top        0.62% / 1.01%            0.62% / 1.46%
hand-off timing, top                +21.1 / +8.7 ps          +24.0 / +9.1 ps
=================================== ======================== ========================

The top's power at TT falls by 0.48 mW although it has 300 more registers; the cause was not traced. Most of
it, 121.3 mW, is the SRAMs'. The IR estimate of the
top's VSS rises to 1.46% at ``clkbuf_3_0__f__08362_`` (83.9, 30.2 um), within the top's 2% share.

Own checks of the working build (``make respin-checks-only``, 3 threads each, beside the sign-off runs): the
partition equal to release 1.4's, clock report, scan shift through all 20 chains with 0 wrong bits (chain 19
now 1,952 flops), four-state, flat timing in both modes at SS and FF, reset assertion and its test, hit latency
11 core cycles, SLVT share, final floorplan (54.0%, widest channel 8.03 um), boundary budgets (the grant 69.0
ps after the mean arrival against its 55 ps minimum), the hold census, the leakage report, the IR estimate,
hand-off timing and its test, the recovery check's test, and idle power at SS and TT. The hand-off of release
1.5 (``make respin-handoff``) was built: 22 files.
