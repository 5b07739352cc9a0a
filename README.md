# CAMBRILS-CLU

CAMBRILS-CLU is the connection context locator of a 4x200G DPU. For every packet, a port's parser sends a 24-bit
connection ID, and the locator returns the context handle: the bucket and slot where that ID lives in a cuckoo
table of 4M buckets of four 32-bit slots in host memory. Two H3 hashes with programmable seeds give two candidate
buckets, a 32 KB two-way bucket cache in four banks serves them, misses are fetched over AXI4, and an insert
engine moves entries along cuckoo paths without a relocated key ever being reported missing. It is built in
ASAP7 at 1.125 GHz as one top, `clu_top`, with four copies of one hardened channel partition, `clu_channel`,
and 12 SRAM macros.

![Routed top level](doc/images/clu_top.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), chip integration in [doc/integration.rst](doc/integration.rst), and the
design review in [doc/design_review.rst](doc/design_review.rst).

## Status

**Both levels pass sign-off on the new boundary budgets.** Both levels have SIGNOFF PASS from the sign-off command on their
routed layouts, in both modes at every corner, with the outline goals of the locked limits in: the partition
`clu_channel` with 28 checks (runs/channel_signoff_11.rst) and the top `clu_top` with 30 checks
(runs/top_signoff_6.rst), lock, goals, DRC and LVS among them. The partition's minimum input delays now come from
the routed top's earliest arrivals, which took its hold at FF from +0.1 ps to +8.9 ps
(runs/channel_hold_budget_1.rst). Every target of the specification is met where it was measured on this layout, and nothing stands in
[signoff/pending](signoff/pending). The layout is not yet signed off as a whole: no `make signoff` from a clean
checkout has run on it, though its own layout checks (scan shift, SLVT, flat timing, clock report, idle power, floorplan) passed on it
in the build folder. Release 1.0 is not cut.

**RTL freeze** is declared at commit `02ab728`, the last RTL change (write-enable clock gates on the FIFO
entries and the AXI master's data registers, for idle power). Later RTL changes need a reason from a report, a
review or a failing test.

Figures below come from the layout of commit `aed640e` and the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)); rows marked *earlier layout* were not run again on it.
Figures that rest on the SRAMs' typical-only views are estimates and are marked so.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run`, both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 28 checks | channel_signoff_11 |
| top sign-off | SIGNOFF PASS | **PASS**, 30 checks | top_signoff_6 |
| setup at SS with 5% OCV, 1.125 GHz | slack >= 0 | partition +17.0 ps, top +69.1 ps (sign-off) | channel_signoff_11, top_signoff_6 |
| hold at FF | slack >= 0 | partition +8.9 ps, top +8.5 ps (sign-off) | channel_signoff_11, top_signoff_6 |
| flat timing, top with four partitions, both modes, SS and FF | no violation | pass; core_clk setup +46.8 ps at SS, hold +7.7 ps at FF | channel_hold_budget_1 (`make flat-timing`) |
| core_clk insertion, pin to every flop and SRAM clock pin | <= 595 ps | 430.9 ps derated (flat, SS) | channel_hold_budget_1 (`make clock-report`) |
| core_clk skew, whole domain | <= 100 ps | 95.6 ps derated | channel_hold_budget_1 |
| port_clk trees | <= 595 ps, <= 80 ps skew | 186.7 ps, 53.7 ps derated | channel_hold_budget_1 |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 213.7 ps, 43.6 ps derated | channel_hold_budget_1 |
| SLVT share | <= 32% of cells | partition 2.6%, top 9.9% (routed) | channel_hold_budget_1 (`make slvt-check`) |
| idle power, standard cells, gated | <= 18% of full load | 15.18% at SS (7.94 of 52.31 mW) | channel_hold_budget_1 (`make idle-power`) |
| static IR drop at the bumps, partition / top | 3% per rail, shared 1% / 2% | 0.21% / 0.99% (estimate: SRAMs at their Liberty power plus 4 mW), sign-off at TT | channel_signoff_11, top_signoff_6 |
| cache-hit latency, FIFO read to result | <= 12 core cycles | 11 (14 edges from the request handshake, crossing included) | make_signoff_2 (`make hit-latency`; RTL unchanged) |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | channel_signoff_11 (bench test=workload) |
| starting utilization, partition / top | 58% / 53%, within one point | 58.1% / 52.7% | channel_hold_budget_1 (`make floorplan-check`) |
| plain channels between partitions | <= 12 um | 8 um | channel_hold_budget_1 (`make floorplan-check`) |
| outline, partition / top | <= 7,056 / 88,842 um2 (locked goals) | 7,056 / 88,842 um2 | channel_signoff_11, top_signoff_6 |
| cells, partition / top's own logic | about 23,000 / 22,700 (first estimate 18,000) | 22,359 / 22,725 | channel_signoff_11, top_signoff_6 (synthesis of `02ab728`) |
| cells, all levels | about 115,000 (first estimate 110,000) | 112,027 | top_signoff_6 |
| DRC and LVS | clean | pass at both levels | channel_signoff_11, top_signoff_6 |
| clock-pin slew at TT, partition | <= 60 ps | 37.8 ps | channel_signoff_8, *earlier layout* |

### Closed

- Both levels signed off on their routed layouts (SIGNOFF PASS) with the outline goals, the sign-off run of the
  partition ahead of the top's, and the partition's views feeding the top.
- The partition's minimum input delays are the routed top's earliest arrivals less 15 ps (`make
  boundary-budgets`, doc/plan.rst, Timing budgets). The grant's hold at FF went from +0.1 ps to +8.9 ps at the
  partition, and the port buffers are kept through repair (runs/channel_hold_budget_1.rst,
  runs/channel_signoff_11.rst).
- The top's planned size is the 22,725 cells measured at RTL freeze, with the first estimate of 18,000 kept beside
  it (doc/plan.rst, Cell budget); the `cell_budget` row left signoff/pending.
- The floorplan check holds starting utilization to one point of the plan and refuses a partition thinned by
  1.3 points (`make floorplan-check-test`).
- The sign-off power rise from 101.7 to 128.2 mW was the earlier run counting the partitions at 0 mW; like for
  like, power fell 4.9 mW with the clock gates (runs/power_reconcile_1.rst).
- CI runs the partition's mutants and coverage beside synthesis and placement.
- `make handoff` builds GDS, LEF, Liberty and SPEF per corner, netlist and an SDC per mode of plain commands,
  with a manifest of checksums, and `make handoff-timing` times the top from the hand-off alone
  (runs/handoff_timing_1.rst). The integration notes cover clocks per region, port budgets and their reference,
  resets, host obligations, scan, power and IR.
- `make pictures` draws the partitions and SRAMs outlined and named and the core_clk trunk with its six regional
  gates (doc/images).
- Idle power: every FIFO entry and the AXI master's data registers sit behind write-enable clock gates, which
  brought standard-cell idle power from 21.3% to 15.04% of full load (runs/idle_power_2.rst). The top hangs its
  23 local gates high in their branches and pads them to the leaves (runs/top_trunk_2.rst).
- Static IR drop: M8 and M9 carry 2 um straps at a 6 um pitch and the SRAMs a stronger macro grid
  (runs/ir_drop_2.rst).
- Specification, interface, integration notes and the review table with R1 to R14, the second review's cases and
  the cases found since (N1 to N10). The Murphi models of the messages and of the bank pipeline pass, and each
  rule turned off is caught (`make model`).
- The RTL of both levels and the self-checking bench: all twelve runs pass, with 500 lookups per 1,000 core
  cycles on every channel. Coverage is 100% of lines and 99.5% of branches on the partition, 99.3% and 99.0% on
  the top. Mutants caught: partition 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20.

### Open

- Release 1.0: a `make signoff` from a clean checkout of this layout and `signoff run --release` on both levels
  have not run yet.
- The partition keeps about 1,700 hold buffers, most of them on scan links padded to the flow's 10 ps hold
  margin, which was meant for paths across the boundary (runs/channel_hold_budget_1.rst). A smaller margin on
  internal paths would free about 800 by estimate; it was not run.
- The hand-off's SPEF is the flow's extraction, not sign-off's, so the top timed from the hand-off differs from
  sign-off by a few ps: +65.8 ps setup and +6.1 ps hold against +69.1 and +8.5 ps on this layout
  (runs/handoff_timing_1.rst).
- Surviving mutants that no specified behaviour reveals: on the top, a one-cycle shortcut in the B FIFO's clear
  handshake when the fab reset lands in its last state, and the timing of a miss ended during the fab-reset
  cleanup on a channel; on the partition, an extra write into the FIFO entry at the write pointer, which no port
  can see. Mutants seen only with a clock gate's test pin raised are set aside, since both levels hold
  `test_mode` at 0 in function; scan shift covers that mode.
- In CI's run of the partition's mutants, mutant 15 (entry 31's `state_b_q[1]` stuck at 1 in the response
  select) survived, while the whole sign-off run of the same configuration killed it; the difference was not
  analysed. The mutant check passes in both.
- The integration notes and the plan's measured latency table still give the clock and port figures of the
  layout of `88942f9` (runs/top_trunk_2.rst); this layout moved core_clk skew from 88.4 to 95.6 ps.
- Known weaknesses, listed in the review table: a request offered at the first port clock edge of a port reset
  is taken and dropped (N9), and an AHB master without its own reset synchronizer would lose an access on the
  first edges after a fab reset (N8).

## Building and testing

The test command, which continuous integration runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on both levels (the partition's
beside the next steps), synthesizes both levels, takes the partition through placement with the placement gate
(unconstrained endpoints, SDC names that match nothing, illegal macros, unconnected supplies), proves the placed
partition equal to its RTL, routes the partition and places the top on its views, holds both placed levels to
their floorplan and scan targets, shows that the project's own checks refuse their bad cases, and runs the early
sign-off of both levels on their placed DEFs. It takes about 17 minutes on 15 cores and ends with one line,
`ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make` | every level from the RTL to GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | `make`, then `signoff run` on the partition and the top, and the project's own checks |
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
