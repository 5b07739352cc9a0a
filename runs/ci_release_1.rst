CI on the delivered release
===========================

Until release 1.4, CI synthesized, placed, gated, proved and early-signed-off release 1.0 only (``build/``:
``rtl/``, ``constraints/`` and ``flow/``), and ran coverage on release 1.0's RTL; for the grade and release 1.4
it ran the lock and design checks and a file comparison. An edit of ``grade/constraints.patch`` that left an SDC
name matching nothing, or of a grade stage script that broke placement, landed with every step passing.

CI now runs the same steps in the delivered release's own make run, which the Makefile names once
(``RELEASE_MAKE`` and the names beside it), beside release 1.0's: synthesis, both equivalence proofs, the
partition through placement with the placement gate, the floorplan and scan check, the partition routed to its
views, the top placed on them, ``--early`` on both placed levels, and lock, design, bench, mutants and coverage
on both levels. The placement gate and the equivalence folder follow the build folder of their make run. A
check of the project's (``ci-release-configs``) holds the configurations that CI takes to the release's
sources and build, and refuses release 1.0's partition configuration and release 1.5's top configuration,
whose partition views are the recovery's, which CI does not build. CI takes ``clu_top_1250_respin_start`` for
the top, the grade run's top of release 1.5 on its own partition views.

Bad inputs, each run with the CI step's own command (``make ci-release CI_TARGETS=...``) on a clone, with the
grade as the release:

- ``[get_ports bkq_grant]`` misspelt in the two added lines of ``grade/constraints.patch``: synthesis and
  placement pass, and the release's placement gate fails::

      [WARNING STA-0366] port 'bkq_grnt' not found. Near it: bkq_grant.
      CHECK FAIL: SDC names that match nothing

- the patch's ``set_output_delay {*}$core -max 485 $boundary_outputs`` dropped: ``CHECK FAIL: unconstrained
  endpoints: 65``;
- ``grade/flow/scan_stitch.tcl`` loading ``04_global_place`` in place of ``04_global_place_initial``: the
  release's placement stops (``ORD-0007 ... 04_global_place.odb does not exist``);
- an AND2 of the grade's synthesized partition turned into an OR2: the placed proof ends ``NOT-EQUIVALENT``,
  and release 1.0's proof stays in its own folder.

Trials of the whole of ``make ci`` (clean clones with the lock beside them, empty HOME, ``CI_JOBS=4
NUM_CORES=4``, on a machine shared with 8-thread layout runs):

================================= ============ ============ ======================
run                               commit       steps        wall time (load)
================================= ============ ============ ======================
CI before the change              ``3ac5a04``  29 of 29     18.3 min (12 to 14)
grade as the release, first       trial        43 of 43     17.1 min (12 to 14)
grade as the release              trial        45 of 45     21.9 min (20 to 38)
grade as the release, rebased     ``d7dc643``  45 of 45     23.7 min (15 to 35)
release 1.5 as the release        ``9188911``  48 of 48     17 min (beside make signoff)
release 1.5, ``CI_JOBS=8``        ``e7a88b7``  48 of 48     21.0 min (beside sign-off)
release 1.5, ``CI_JOBS=8``        ``e0db9b0``  48 of 48     18.6 min (idle machine)
================================= ============ ============ ======================

The last row is run ``ci_15``: ``CI_JOBS=8``, CI's own setting, on a clean clone with an empty HOME, while a
sign-off run of release 1.5's top took 8 threads of the same 15 cores. Run ``ci_16``, the same on ``e0db9b0``
with nothing else running, took 18.6 minutes, installs included, within the aim of 20.

The longest path is the three function runs of the tops (mutants), not the layout steps, about 10 minutes.
Coverage on release 1.1's RTL in the grade's run: partition lines 100% and branches 99.5%, top lines 99.3% and
branches 99.0%. With release 1.5 as the release, every layout step of the release passed in ``build/respin``
on ``d7dc643`` and ``clu_top_1250_respin`` passed lock, design, bench (20 of 20) and coverage (3 of 3). The
top's placement gate is not in CI: on the top it finds the 8 raw reset pins of the partitions unconstrained,
which the partition's view gives no check.
