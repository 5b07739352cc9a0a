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

**Signed off.** Both levels have SIGNOFF PASS from the sign-off command on their routed layouts, in both modes
at every corner: the partition `clu_channel` with 27 checks and the top `clu_top` with 30, lock, DRC and LVS
among them (runs/channel_signoff_9, runs/top_signoff_5.rst). Every target of the specification is met but
one: the top's own logic is 22,725 cells against a plan of about 18,000, which stands in
[signoff/pending](signoff/pending) with its figure.

**RTL freeze** is declared at commit `02ab728`, the last RTL change (write-enable clock gates on the FIFO
entries and the AXI master's data registers, for idle power). Later RTL changes need a reason from a report, a
review or a failing test.

Figures below come from commit `a87bebc`, whose layout is byte for byte that of `88942f9` (later commits change
only the project's own check scripts, records and documents), and the runs named in the last column (records
in [runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Figures that rest on the SRAMs' typical-only
views are estimates and are marked so.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run`, both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 27 checks | channel_signoff_9 |
| top sign-off | SIGNOFF PASS | **PASS**, 30 checks | top_signoff_5 |
| setup at SS with 5% OCV, 1.125 GHz | slack >= 0 | partition +21.2 ps, top +73.0 ps (sign-off) | channel_signoff_9, top_signoff_5 |
| hold at FF | slack >= 0 | partition +0.1 ps, top +5.3 ps (sign-off) | channel_signoff_9, top_signoff_5 |
| flat timing, top with four partitions, both modes, SS and FF | no violation | pass; core_clk setup +64.8 ps at SS, hold +8.8 ps at FF | make_signoff_1 (`make flat-timing`) |
| core_clk insertion, pin to every flop and SRAM clock pin | <= 595 ps | 428.2 ps derated (flat, SS) | top_trunk_2, make_signoff_1 (`make clock-report`) |
| core_clk skew, whole domain | <= 100 ps | 88.4 ps derated | top_trunk_2, make_signoff_1 |
| port_clk trees | <= 595 ps, <= 80 ps skew | 188.3 ps, 54.6 ps derated | top_trunk_2, make_signoff_1 |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 214.2 ps, 44.1 ps derated | top_trunk_2, make_signoff_1 |
| SLVT share | <= 32% of cells | partition 1.6%, top 10.2% | make_signoff_1 (`make slvt-check`) |
| idle power, standard cells, gated | <= 18% of full load | 15.04% at SS | idle_power_2, make_signoff_1 |
| static IR drop at the bumps, partition / top | <= 1% / <= 2% | 0.20% / 0.98% (estimate: SRAMs at 4 mW), sign-off at TT | channel_signoff_8, top_signoff_5 |
| cache-hit latency, FIFO read to result | <= 12 core cycles | 11 (14 edges from the request handshake, crossing included) | `make hit-latency` on 497f29c |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | bench test=workload |
| starting utilization, partition / top | 58% / 53% | 58.6% / 53.1% | floorplan check |
| plain channels between partitions | <= 12 um | 8 um | floorplan check |
| cells, partition / top's own logic | about 23,000 / 18,000 | 22,359 / **22,725** (top over plan) | synthesis of `02ab728` |
| cells, all levels | about 110,000 | 112,027 | top_signoff_5 |
| DRC and LVS | clean | pass at both levels | channel_signoff_9, top_signoff_5 |
| clock-pin slew at TT, partition | <= 60 ps | 37.8 ps | channel_signoff_8 |

### Closed

- Both levels signed off on their routed layouts (SIGNOFF PASS), with the sign-off run of the partition ahead
  of the top's, and the partition's views feeding the top.
- `make signoff` from a clean checkout of `bbcf75f` passes every step in 78 minutes: both levels SIGNOFF PASS
  and every own check (runs/make_signoff_2.rst). Its first run, on `88942f9`, failed the top's record and
  three own checks on faults of their own, since mended (runs/make_signoff_1.rst).
- Idle power: every FIFO entry and the AXI master's data registers sit behind write-enable clock gates, which
  brought standard-cell idle power from 21.3% to 15.04% of full load (runs/idle_power_2.rst). The top hangs its
  23 local gates high in their branches and pads them to the leaves (runs/top_trunk_2.rst).
- Static IR drop: M8 and M9 carry 2 um straps at a 6 um pitch and the SRAMs a stronger macro grid, which brought
  the top's drop at the bumps from 4.75% to 0.98% in sign-off (runs/ir_drop_2.rst).
- Specification, interface, integration notes and the review table with R1 to R14, the second review's cases and
  the cases found since (N1 to N10). The Murphi models of the messages and of the bank pipeline pass, and each
  rule turned off is caught (`make model`).
- The RTL of both levels and the self-checking bench: all twelve runs pass, with 500 lookups per 1,000 core
  cycles on every channel. Coverage is 100% of lines and 99.5% of branches on the partition, 99.3% and 99.0% on
  the top. Mutants caught: partition 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20.
- Hand-off views of both levels: LEF, Liberty at SS, TT and FF (one run a corner), netlist, SPEF, SDC, and the
  GDS of each (`make views-clu_channel views-clu_top final-clu_top`). The trunk plan's measured latency and skew
  per region is in doc/plan.rst (Measured latency and skew), made by `make clock-report`.
- The project's own checks: scan shift through all 20 chains, the four-state reset check, flat timing, hit
  latency, SLVT share, idle power, clock report and floorplan check.

### Open

- The top's own logic is 22,725 cells against the plan's 18,000; the die grew to 442 x 201 um to keep 53%
  starting utilization (doc/plan.rst, Top size). The locked limits give 46,000 and 36,000 cells, twice the
  specification's figures, so the sign-off command's size check does not show this.
- The partition's sign-off hold slack at FF is +0.1 ps (+5.8 ps before the FIFO gates), on the `bkq_grant` input
  against its port budget. Flat timing, with the top's real grant path, has +8.8 ps. No hold-margin ECO was
  run on the partition.
- Surviving mutants that no specified behaviour reveals: on the top, a one-cycle shortcut in the B FIFO's clear
  handshake when the fab reset lands in its last state, and the timing of a miss ended during the fab-reset
  cleanup on a channel; on the partition, an extra write into the FIFO entry at the write pointer, which no port
  can see. Mutants seen only with a clock gate's test pin raised are set aside, since both levels hold
  `test_mode` at 0 in function; scan shift covers that mode.
- Known weaknesses, listed in the review table: a request offered at the first port clock edge of a port reset
  is taken and dropped (N9), and an AHB master without its own reset synchronizer would lose an access on the
  first edges after a fab reset (N8).

## Building and testing

The test command, which continuous integration runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the top and its bench on the
partition, synthesizes both levels, takes the partition through placement with the placement gate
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

The build folder is `build/`. Every result is rebuilt from committed files; a step is redone when the content
of its inputs changes.

## Tools

The project needs the installed sign-off command, `signoff` (its verdict is the project's sign-off), and the
synthesis, place-and-route, simulation and equivalence tools that [tools/README.rst](tools/README.rst) names,
with their versions and the steps each one runs. OpenROAD draws the pictures, KLayout merges the GDS, Verilator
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
