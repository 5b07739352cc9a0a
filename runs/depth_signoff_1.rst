Release 1.6: sign-off of the working build
==========================================

Both levels of release 1.6, release 1.5's layout in ``build/respin_ar`` with the sources and netlists of
``make depth`` at commit ``caddceb``, signed off on their new configurations ``clu_channel_1250_depth`` and
``clu_top_1250_depth`` with ``--record`` and 8 threads, the partition first and then the top on the partition's
report. A first partition run with ``--release --record`` together was refused at once: the record is written
in a run of its own::

    SIGNOFF PASS clu_channel_1250_depth: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clu_top_1250_depth: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition took 24 minutes and the top 42. The ``rtl`` check compared the routed netlists with release
1.6's RTL, ``equiv`` with release 1.6's synthesized netlists, which are release 1.5's byte for byte, and
``levels`` read the partition's 1.6 report. Every recorded figure equals release 1.5's (``runs/signoff.csv``):

=================================== ======================== ========================
figure (sign-off)                   release 1.5              release 1.6, this run
=================================== ======================== ========================
partition setup / hold              +22.9 / +10.1 ps         +22.9 / +10.1 ps
top setup / hold                    +24.0 / +9.1 ps          +24.0 / +9.1 ps
partition / top cell area           4,022.1 / 6,291.6 um2    4,022.1 / 6,291.6 um2
partition power at TT               8.044 mW                 8.044 mW
top power at TT (SRAMs typical)     134.75 mW (estimate)     134.75 mW (estimate)
top leakage at TT                   1.5898 mW                1.5898 mW
bench cycles (workload)             8,363                    8,363
=================================== ======================== ========================

The mutant draws changed little. The partition caught 29 of 30 (release 1.5's run caught 30): the survivor is
entry 31's ``state_b_q[1]`` stuck at 1, release 1.0's mutant 15, whose proof ends at the command's time limit.
The top caught 29 of 30 and 18 of 20 in control logic, as in release 1.5, with the same three survivors. One of
them, bit 1 of the constant in ``set_channel`` of the AXI master inverted, lets channel 1's record take the
slot of any AR that waits in the output register; the bench's stray beats named only channel 0's IDs, so it
was not caught in release 1.5 either. With the bench's new case on every channel's IDs (run ``depth_1``),
``--only bench,mutants,coverage,gatesim`` passed on both levels at commit ``376fd54``: the top caught 30 of 30
and 18 of 20 in control logic, the partition 29 of 30 and 19 of 20, with the survivors named above and in the
README's open items.

Not run here: ``--release``, which the clean ``make signoff`` runs.
