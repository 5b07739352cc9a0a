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

**Not signed off.** Both levels reach GDS. The partition, `clu_channel`, has SIGNOFF PASS; the top, `clu_top`,
does not yet, and the idle-power target is missed. Every miss stands in [signoff/pending](signoff/pending) with
its figure, the project's own checks among them.

Figures below come from commit `ea8190f` and the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Figures that rest on the SRAMs' typical-only views are
estimates and are marked so.

| target (specification) | limit | measured | run |
|---|---|---|---|
| partition sign-off (`signoff run`, both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 27 checks | channel_signoff_5 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; ir fails (pending); levels failed on run order and passes alone | top_signoff_3 |
| setup at SS with 5% OCV, 1.125 GHz | slack >= 0 | partition +5.9 ps, top +70.7 ps (sign-off) | channel_signoff_5, top_signoff_3 |
| hold at FF | slack >= 0 | partition +5.8 ps, top +8.0 ps (sign-off) | channel_signoff_5, top_signoff_3 |
| flat timing, top with four partitions, both modes, SS and FF | no violation | pass; core_clk setup +58.0 ps, hold +8.2 ps | top_route_8 (`make flat-timing`) |
| core_clk insertion, pin to every flop and SRAM clock pin | <= 595 ps | 392.0 ps derated (flat, SS) | top_route_8 (`make clock-report`) |
| core_clk skew, whole domain | <= 100 ps | 79.3 ps derated | top_route_8 |
| port_clk trees | <= 595 ps, <= 80 ps skew | 132.2 ps, 24.3 ps derated | top_route_8 |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 186.9 ps, 40.4 ps derated | top_route_8 |
| SLVT share | <= 32% of cells | partition 1.4%, top 11.9% | `make slvt-check` on the final DEFs of ea8190f |
| idle power, standard cells, gated | <= 18% of full load | **21.3%** (miss) | idle_power_1 |
| static IR drop, partition / top | <= 1% / <= 2% | 0.26% / **4.09% VDD, 4.75% VSS** (miss, estimate: SRAMs at 4 mW), sign-off at TT fed at the bumps | channel_signoff_5, top_signoff_3 |
| cache-hit latency, FIFO read to result | <= 12 core cycles | 10 edges (14 from the FIFO write, crossing included) | bench test=miss |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | bench test=workload |
| starting utilization, partition / top | 58% / 53% | 58.6% / 53.1% | floorplan check |
| plain channels between partitions | <= 12 um | 8 um | floorplan check |
| cells, partition / top's own logic | about 23,000 / 18,000 | 22,798 / **26,108** (top over plan) | synthesis |
| DRC and LVS | clean | pass at both levels | channel_signoff_5, top_signoff_3 |
| clock-pin slew at TT, partition | <= 60 ps | 39.1 ps | channel_signoff_5 |

### Closed

- The partition, `clu_channel`, is signed off: SIGNOFF PASS on its routed database, both modes, every corner
  (runs/channel_signoff_5.rst).
- Specification, interface, integration notes and the review table with R1 to R14, the second review's cases and
  the cases found since. The Murphi models of the messages and of the bank pipeline pass, and each rule turned
  off is caught (`make model`).
- The RTL of both levels and the self-checking bench: all twelve runs pass, with 500 lookups per 1,000 core cycles
  on every channel; coverage, mutants and the gate-level runs pass at both levels' sign-off.
- Both levels routed to GDS with no router violation, with the planned core clock trunk; the trunk plan's
  measured latency and skew per region is in doc/plan.rst (Measured latency and skew), made by `make clock-report`.
- Hand-off views of both levels: LEF, Liberty at SS, TT and FF (one run a corner), netlist, SPEF, SDC, and the
  GDS of each (`make views-clu_channel views-clu_top final-clu_top`).
- The project's own checks: scan shift through all 20 chains, the four-state reset check, flat timing, hit
  latency, SLVT share, clock report and floorplan check pass.

### Open

- The top is not signed off (its last whole run passed 27 checks and failed only the static IR drop, below).
- Idle power is 21.3% of full load against 18%: the AXI FIFOs' storage is clocked every cycle. The fix is
  write-enable clock gates on that storage, an RTL change, so RTL freeze is not declared yet.
- The top's static IR drop, fed at a 40 um bump array, is 4.09% (VDD) and 4.75% (VSS) in sign-off against its 2%
  share, worst over bank 3 in the south-east corner. The M8 and M9 mesh needs wider straps or half the pitch.
- The top's own logic is 26,108 cells against the plan's 18,000; the die grew to 442 x 201 um to keep 53%
  starting utilization (doc/plan.rst, Top size). The locked limits give 46,000 and 36,000 cells, twice the
  specification's figures, so the sign-off command's size check does not show this.
- `make signoff` has not yet been run from a clean checkout in one go; the figures come from the stage runs
  named in the table.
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
