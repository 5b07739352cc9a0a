# CAMBRILS-CLU

CAMBRILS-CLU is the connection context locator of a 4x200G DPU. For every packet, a port's parser sends a 24-bit
connection ID, and the locator returns the context handle: the bucket and slot where that ID lives in a cuckoo
table of 4M buckets of four 32-bit slots in host memory. Two H3 hashes with programmable seeds give two candidate
buckets, a 32 KB two-way bucket cache in four banks serves them, misses are fetched over AXI4, and an insert
engine moves entries along cuckoo paths without a relocated key ever being reported missing. It is built in
ASAP7 at 1.125 GHz as one top, `clu_top`, with four copies of one hardened channel partition, `clu_channel`,
and 12 SRAM macros.

![Routed top level](doc/images/clu_top.png)

The design is described in the [CAMBRILS-CLU specification](doc/plan.rst), its ports and registers in the
[CAMBRILS-CLU interface](doc/interface.rst), what the chip must provide in the
[CAMBRILS-CLU integration notes](doc/integration.rst), and the faults found and fixed in the
[design review](doc/design_review.rst).

## Status

**Release 1.0 is commit `ffae533`.** A `make signoff` from a clean checkout of it passed every step, both
levels SIGNOFF PASS and every own check, the hand-off timing among them (run `make_signoff_4`), and
`signoff run --release` passed on both levels in the working tree, lock included, with nothing open: the
partition `clu_channel` with 28 checks (run `channel_release_1`) and the top `clu_top` with 30 checks (run
`top_release_1`). The release runs read the same build and the same sign-off inputs as the release commit;
the commits between them change only the hand-off timing script, the sign-off driver and documents. Every
target of the specification is met where it was measured, and nothing stands in
[signoff/pending](signoff/pending). What was not checked, and the known weaknesses, are listed under Open.

**RTL freeze** is declared at commit `02ab728`, the last RTL change (write-enable clock gates on the FIFO
entries and the AXI master's data registers, for idle power). Later RTL changes need a reason from a report, a
review or a failing test.

Figures below come from the release layout, built from a clean checkout by runs `make_signoff_3` (commit
`04b4b97`) and `make_signoff_4` (commit `ffae533`), which gave the same layout, and from the runs named in the
last column (records in [runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). The
partition's layout is the one first built at `aed640e`, so its own sign-off runs still apply to it. Figures
that rest on the SRAMs' typical-only views are estimates and are marked so.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run`, both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 28 checks, `--release` | channel_release_1, make_signoff_4 |
| top sign-off | SIGNOFF PASS | **PASS**, 30 checks, `--release` | top_release_1, make_signoff_4 |
| setup at SS with 5% OCV, 1.125 GHz | slack >= 0 | partition +17.0 ps, top +56.3 ps (sign-off) | channel_release_1, make_signoff_4 |
| hold at FF | slack >= 0 | partition +8.9 ps, top +7.3 ps (sign-off) | channel_release_1, make_signoff_4 |
| flat timing, top with four partitions, both modes, SS and FF | no violation | pass; core_clk setup +39.1 ps at SS, hold +9.1 ps at FF | make_signoff_4 (`make flat-timing`) |
| core_clk insertion, pin to every flop and SRAM clock pin | <= 595 ps | 426.7 ps derated (flat, SS) | make_signoff_4 (`make clock-report`) |
| core_clk skew, whole domain | <= 100 ps | 91.2 ps derated | make_signoff_4 |
| port_clk trees | <= 595 ps, <= 80 ps skew | 187.1 ps, 53.7 ps derated | make_signoff_4 |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 216.9 ps, 45.3 ps derated | make_signoff_4 |
| clock-pin slew at TT | <= 60 ps | partition 38.3 ps, top 30.6 ps | channel_release_1, make_signoff_4 |
| SLVT share | <= 32% of cells | partition 2.58%, top 10.22% (routed) | make_signoff_4 (`make slvt-check`) |
| idle power, standard cells, gated | <= 18% of full load | 15.24% at SS (7.98 of 52.39 mW) | make_signoff_4 (`make idle-power`) |
| static IR drop at the bumps, partition / top | 3% per rail, shared 1% / 2% | 0.21% / 1.28% (estimate: SRAMs at their Liberty power plus 4 mW), sign-off at TT | channel_release_1, make_signoff_4 |
| cache-hit latency, FIFO read to result | <= 12 core cycles | 11 (14 edges from the request handshake, crossing included) | make_signoff_4 (`make hit-latency`) |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | channel_release_1 (bench test=workload) |
| starting utilization, partition / top | 58% / 53%, within one point | 58.1% / 52.7% | make_signoff_4 (`make floorplan-check`) |
| plain channels between partitions | <= 12 um | 8 um | make_signoff_4 (`make floorplan-check`) |
| outline, partition / top | <= 7,056 / 88,842 um2 (locked goals) | 7,056 / 88,842 um2 | channel_release_1, make_signoff_4 |
| cells, partition / top's own logic | about 23,000 / 22,700 (first estimate 18,000) | 22,359 / 22,725 | make_signoff_4 (synthesis of `02ab728`) |
| cells, all levels | about 115,000 (first estimate 110,000) | 112,027 | make_signoff_4 |
| power at TT, sign-off workload | (no limit) | 128.3 mW, estimate | make_signoff_4 |
| DRC and LVS | clean | pass at both levels | channel_release_1, top_release_1 |

### Closed

- Release 1.0: a clean `make signoff` of `ffae533` and `signoff run --release` on both levels, all passing
  (runs `make_signoff_4`, `channel_release_1`, `top_release_1`). `make signoff` now also times the top from
  the hand-off alone and shows that run refusing a hand-off with missing parasitics.
- Every top stage now holds the partition's views in its stamp. Before, an incremental build redid only the
  top's floorplan when the partition changed, and kept a placement made on older views; the clean build
  placed the top anew (run `make_signoff_3`), and the working build now gives the same DEF.
- Both levels signed off with the outline goals of the locked limits, the partition's run ahead of the top's,
  and the partition's views feeding the top. The sign-off record (runs/signoff.csv) holds the release layout's
  figures of both levels (`signoff run --record` on the record's checks).
- The partition's minimum input delays are the routed top's earliest arrivals less 15 ps (`make
  boundary-budgets`; specification, Timing budgets). The grant's hold at FF went from +0.1 ps to +8.9 ps at the
  partition, and the port buffers are kept through repair (runs `channel_hold_budget_1`,
  `channel_signoff_11`).
- Hold cells: an internal hold margin of 4 ps would free only 155 of the partition's 1,726 hold cells, not the
  800 first estimated, and is not adopted. The kit's delay cells would save 0.8% of its area at global route
  (run `channel_hold_cells_1`).
- The top's planned size is the 22,725 cells measured at RTL freeze, with the first estimate of 18,000 kept beside
  it (specification, Cell budget); the `cell_budget` row left signoff/pending.
- The floorplan check holds starting utilization to one point of the plan and refuses a partition thinned by
  1.3 points (`make floorplan-check-test`).
- The sign-off power rise from 101.7 to 128.2 mW was the earlier run counting the partitions at 0 mW; like for
  like, power fell 4.9 mW with the clock gates (run `power_reconcile_1`).
- CI runs the partition's mutants and coverage beside synthesis and placement.
- `make handoff` builds GDS, LEF, Liberty and SPEF per corner, netlist and an SDC per mode of plain commands,
  with a manifest of checksums, and `make handoff-timing` times the top from the hand-off alone
  (run `handoff_timing_2`). The integration notes cover clocks per region, port budgets and their reference,
  resets, host obligations, scan, power and IR, with the release layout's figures.
- `make pictures` draws the partitions and SRAMs outlined and named and the core_clk trunk with its six regional
  gates (doc/images).
- Idle power: every FIFO entry and the AXI master's data registers sit behind write-enable clock gates, which
  brought standard-cell idle power from 21.3% to 15.04% of full load (run `idle_power_2`). The top hangs its
  23 local gates high in their branches and pads them to the leaves (run `top_trunk_2`).
- Static IR drop: M8 and M9 carry 2 um straps at a 6 um pitch and the SRAMs a stronger macro grid
  (run `ir_drop_2`).
- Specification, interface, integration notes and the review table with R1 to R14, the second review's cases and
  the cases found since (N1 to N10). The Murphi models of the messages and of the bank pipeline pass, and each
  rule turned off is caught (`make model`).
- The RTL of both levels and the self-checking bench: all twelve runs pass, with 500 lookups per 1,000 core
  cycles on every channel. Coverage is 100% of lines and 99.5% of branches on the partition, 99.3% and 99.0% on
  the top. Mutants caught in the release runs: partition 29 of 30 and 19 of 20, top 30 of 30 and 18 of 20.

### Open

- The top timed from the hand-off alone reads +39.6 ps of setup at SS and +9.1 ps of hold at FF, against
  sign-off's +56.3 and +7.3 ps (run `handoff_timing_2`). The hand-off's SPEF is the flow's extraction, not
  sign-off's, and the reference register of the insert command budgets differs with it, so the hand-off is
  16.7 ps pessimistic on that setup path. Handing off parasitics that match sign-off's was not done.
- The kit's delay cells as hold cells were taken only to global route; detailed routing and sign-off with them
  were not run (run `channel_hold_cells_1`).
- Surviving mutants that no specified behaviour reveals: on the top, a one-cycle shortcut in the B FIFO's clear
  handshake when the fab reset lands in its last state, and the timing of a miss ended during the fab-reset
  cleanup on a channel; on the partition, an extra write into the FIFO entry at the write pointer, which no port
  can see. Mutants seen only with a clock gate's test pin raised are set aside, since both levels hold
  `test_mode` at 0 in function; scan shift covers that mode.
- The partition's mutant 15 (entry 31's `state_b_q[1]` stuck at 1 in the response select) was proved
  equivalent in run `channel_signoff_11`. In CI's run, in `make_signoff_3` and in `channel_release_1` its proof
  ended at the sign-off command's CPU limit with an empty log, so it counts as a survivor there. The mutant
  check passes in every run.
- Known weaknesses, listed in the review table: a request offered at the first port clock edge of a port reset
  is taken and dropped (N9), and an AHB master without its own reset synchronizer would lose an access on the
  first edges after a fab reset (N8).
- Not checked: capture-mode timing and test patterns, dynamic IR drop, current density, idle power at TT, and
  any corner of the SRAMs but their typical view (integration notes, Estimates and what was not checked).

## Building and testing

The test command, which continuous integration runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels (the partition's
beside the next steps), synthesizes both levels, takes the partition through placement with the placement gate
(unconstrained endpoints, SDC names that match nothing, illegal macros, unconnected supplies), proves the placed
partition equal to its RTL, routes the partition and places the top on its views, holds both placed levels to
their floorplan and scan targets, shows that the project's own checks refuse their bad cases, and runs the early
sign-off of both levels on their placed DEFs. It takes about 15 minutes on 15 cores and ends with one line,
`ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make` | every level from the RTL to GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | `make`, then `signoff run` on the partition and the top, and the project's own checks, the hand-off timing among them |
| `make model` | the two Murphi models of the coherence and relocation protocol (needs Debian's `rumur`; outside CI) |
| `make sim` | the testbench in the project's simulator |
| `make clock-report` | the trunk plan's measured insertion delay and skew per region, from the routed levels |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, manifest |
| `make handoff-timing` | the top timed from the hand-off alone, worst setup at SS and hold at FF |
| `make boundary-budgets` | the routed top's earliest arrivals at the partition's inputs, from which its minimum input delays come |
| `make pictures` | the layout pictures in doc/images |

The build folder is `build/`. Every result is rebuilt from committed files; a step is redone when the content
of its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff` (its verdict is the project's sign-off), and the
synthesis, place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names,
with their versions and the steps each one runs. OpenROAD reads the routed layouts for the pictures and KLayout draws them, KLayout merges the GDS, Verilator
runs the bench under the sign-off command, and Debian's `rumur` runs the protocol models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench, the scan and four-state benches, and the project's SRAM and cell models |
| `model/` | the reference model of the locator and the Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | one script a stage, settings per level, and the stage rules |
| `scripts/` | the project's own checks and the CI and sign-off drivers |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names a tool |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the bad inputs that each own check must refuse |
| `doc/` | specification, interface, integration notes, review table |
