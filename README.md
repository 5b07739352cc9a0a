# CAMBRILS-CLU

CAMBRILS-CLU is the connection context locator of a 4x200G DPU. For every packet, a port's parser sends a 24-bit
connection ID, and the locator returns the context handle: the bucket and slot where that ID lives in a cuckoo
table of 4M buckets of four 32-bit slots in host memory. Two H3 hashes with programmable seeds give two candidate
buckets, a 32 KB two-way bucket cache in four banks serves them, misses are fetched over AXI4, and an insert
engine moves entries along cuckoo paths without a relocated key ever being reported missing. It is built in
ASAP7 at 1.125 GHz as one top, `clu_top`, with four copies of one hardened channel partition, `clu_channel`,
and 12 SRAM macros, and in a faster grade at 1.25 GHz that drops into the same place in the chip.

![Routed top level, releases 1.5 and 1.6](doc/images/respin/clu_top.png)

The design is described in the [CAMBRILS-CLU specification](doc/plan.rst), its ports and registers in the
[CAMBRILS-CLU interface](doc/interface.rst), what the chip must provide in the
[CAMBRILS-CLU integration notes](doc/integration.rst), and the faults found and fixed in the
[design review](doc/design_review.rst).

## Status

**Release 1.6 is commit `0a36c24`: one miss-table depth for the channels and the AXI master.** Built with the
channels' `MISS_DEPTH` above 37, release 1.5's AXI master dropped the beats of entries 37 and up, because it
sized its record of outstanding reads by a constant of its own; those lookups were never answered, and the
drain after a core reset never ended (review row F5). The depth is now set once, in the RTL package
`clu_config`, which the channels and the AXI master both read (specification, Release 1.6). The RTL and bench
change is one patch on release 1.5's sources ([depth/](depth/)). At the built depth of 37 the new RTL
synthesizes to release 1.5's netlists byte for byte, and the routed netlists of both levels are proved equal to
it, so release 1.6 keeps release 1.5's layout file for file. No ECO and no new run were needed: `make` builds
that layout with release 1.5's scripts ([respin/](respin/)), and no script or patch was retired.
A `make signoff` from a clean checkout of `0a36c24`, with the locked files beside it and an empty HOME, passed
all 33 steps in 118 minutes (run `make_signoff_11`): both 1.6 levels SIGNOFF PASS under `signoff run
--release` on their own configurations, which include the locked 1.25 GHz limits unchanged
(`clu_channel_1250_depth` 29 checks, `clu_top_1250_depth` 31 checks), every own check of release 1.6
and of release 1.5's layout, and the final DEF and GDS of releases 1.3 to 1.5 equal to their recorded digests,
so release 1.6's layout is release 1.5's. The bench also gained a case with stray beats on every channel's read
IDs, which catches a mutant of the AXI master's record that release 1.5's bench let through. The commits after
`0a36c24` change only documents, run records and a measurement outside the release (`make miss-rate`).

| target (specification), release 1.6 | limit or aim | measured | run |
|---|---|---|---|
| partition and top sign-off | SIGNOFF PASS under `--release` | **PASS**, 29 and 31 checks (`--release`) | make_signoff_11 |
| every lookup answered, HOST_QUIET after a core reset, at depths 37 and 48 | pass; the case fails on release 1.5's RTL at 48 | pass at 37 and 48; release 1.5 at 48: 11 lookups per channel never answered, HOST_QUIET never rose | make_signoff_11 (`depth-test`, `depth-test-before`) |
| logic at the built depth | release 1.5's | netlists equal byte for byte; routed partition and top proved equal to the RTL; the routed top against the RTL at 48 not equivalent | make_signoff_11 (`depth-same-netlist`, `depth-equivalence`) |
| layout | release 1.5's | final DEF and GDS of both levels equal release 1.5's digests | make_signoff_11 (`release-digests`) |
| stray R beats on any channel's read IDs | dropped | pass; the mutant of the record that release 1.5's bench let through fails it | make_signoff_11 (bench, `test=errors`; mutants), depth_1 |
| setup at SS / hold at FF, 1.25 GHz | slack >= 0; guards +16 / +7 ps | partition +22.9 / +10.1 ps, top +24.0 / +9.1 ps | make_signoff_11 |
| flat timing, top with four partitions | guard +16 / +7 ps | core_clk setup +18.4 ps at SS, hold +9.7 ps at FF | make_signoff_11 (`flat-timing`) |
| power at TT, sign-off workload | (against release 1.5) | partition 8.044 mW, top 134.75 mW (estimate), as release 1.5 | make_signoff_11 |
| miss bandwidth, four channels missing, 400 ns host | follows the depth up to the R path's rate | 37: 96.6 to 100.3% of `MISS_DEPTH` / latency per channel, R path 0.64 beats a fab cycle; 48: 90.4 to 93.2%, R path full at 0.78 to 0.79 | miss_rate_1 (RTL, outside CI) |

Every other figure of release 1.5 below stands for release 1.6, and `make signoff` ran all of its own checks
again on the layout.

**Release 1.5 is commit `e7a88b7`: three RTL mends, built again at 1.25 GHz.** It mends three faults of the RTL
that releases 1.1 to 1.4 carry (specification, Release 1.5; interface, Insert commands, AXI4 master and Resets):

- After a core reset, `ins_cmd_ready` now stays low until CTRL.LOOKUP_EN has been set, so no command writes
  before the table base is back.
- The AHB front end registers its fab_clk copy of the core reset once more before using it as a level.
- The AXI master keeps a record of the reads outstanding on AXI and drops an R beat whose ID names none.

The RTL and bench change is one patch on the grade's sources ([respin/](respin/)), and `make respin`
builds the block again from synthesis with the grade's flow in `build/respin/` and takes it through release
1.4's recovery stage in `build/respin_ar/`, with a flat-timing ECO by flavour at its end. The partition's RTL
is unchanged, and its layout is release 1.4's, file for file. The top keeps release 1.4's ports, pins, pin
order, outline and power grid, so release 1.5 takes release 1.4's place in the chip.
A `make signoff` from a clean checkout of `e7a88b7`, with the locked files beside it and an empty HOME, passed all
26 steps in 101 minutes (run `make_signoff_10`): both 1.5 levels SIGNOFF PASS under `signoff run --release` on
their own configurations, which include the locked 1.25 GHz limits unchanged (`clu_channel_1250_respin` 29 checks,
`clu_top_1250_respin` 31 checks), every own check of release 1.5, and the final DEF and GDS of releases 1.3 and
1.4 equal to their recorded digests. It gave the same DEFs and GDS as the working build (run `respin_signoff_1`),
and their digests join the release records. The commits after `e7a88b7` up to `a59a9bf` change only documents
and run records, and release 1.6 keeps its layout.

| target (specification), release 1.5 | limit or aim | measured | run |
|---|---|---|---|
| partition and top sign-off | SIGNOFF PASS under `--release` | **PASS**, 29 and 31 checks (`--release`) | make_signoff_10 |
| setup at SS with 5% OCV, 1.25 GHz | slack >= 0; guard +16 ps | partition +22.9 ps, top +24.0 ps (sign-off) | make_signoff_10 |
| hold at FF | slack >= 0; guard +7 ps | partition +10.1 ps, top +9.1 ps (sign-off) | make_signoff_10 |
| flat timing, top with four partitions | guard +16 / +7 ps | core_clk setup +18.4 ps at SS, hold +9.7 ps at FF | make_signoff_10 (`flat-timing`) |
| commands after a core reset | none taken before LOOKUP_EN; no write outside the table | pass; fails on release 1.4's RTL | make_signoff_10 (bench, `test=reset_core`) |
| stray R beats | dropped, lookups answer from their own reads | pass; fails on release 1.4's RTL | make_signoff_10 (bench, `test=errors`) |
| core reset into the AHB front end | registered once more in fab_clk | crossing check passes; fails on release 1.4's netlist | make_signoff_10 (`crossings`), respin_1 |
| partition | release 1.4's, file for file | equal | make_signoff_10 (`respin-same-partition`) |
| boundary | release 1.4's ports, pins, pin order, outline, M8 and M9 | pass | make_signoff_10 (`frozen`) |
| top's own standard-cell area | (against release 1.4) | 6,291.6 um2 (6,044.9), 48,276 cells (46,147), 300 more registers | make_signoff_10 |
| hold buffers, top / partition | (against release 1.4) | 5,053 (4,909), 163 on scan links (107) / 337 (337) | make_signoff_10 (`hold-census-1-5`) |
| power at TT, sign-off workload | (against release 1.4) | partition 8.044 mW (8.044), top 134.75 mW (135.23, estimate) | make_signoff_10 |
| standard-cell leakage, whole block | (against release 1.4) | 998.7 against 938.8 uW at SS, +6.4% (estimate from Liberty) | make_signoff_10 (`respin-leakage`) |
| idle power, gated | <= 18% of full load | 6.051 mW at SS, 6.374 mW at TT; 11.53% / 9.84% of full load | make_signoff_10 (`idle-power`) |
| reset to ready or valid at SS | 0.8 / 0.8 / 1.0 ns | 0.371 / 0.514 / 0.465 ns | make_signoff_10 (`reset-assertion`) |
| core_clk insertion and skew | <= 595 ps, <= 100 ps | 415.0 ps, 89.6 ps derated (release 1.4: 426.8, 86.5) | make_signoff_10 (`clock-report`) |
| fab_clk and port_clk trees | <= 350 / 595 ps, <= 80 ps skew | 238.6 / 55.3 ps, 143.1 / 40.7 ps | make_signoff_10 (`clock-report`) |
| scan shift through every chain | all 20 chains | pass, 0 wrong bits | make_signoff_10 (`scan-check`) |
| floorplan and channel widths | utilization within a point of the start; channels <= 12 um | 54.0%, widest channel 8.03 um | make_signoff_10 (`floorplan-check-final`) |
| SLVT share, partition / top | <= 32% of cells | 0.66% / 3.46% | make_signoff_10 (`slvt-check`) |
| cache-hit latency | <= 12 core cycles | 11 | make_signoff_10 (`hit-latency`) |
| static IR drop, partition / top (estimate) | shares 1% / 2% | 0.62% / 1.46% | make_signoff_10 (`ir-estimate`) |
| hand-off timed alone against sign-off | within a few ps | +24.0 / +9.1 ps against +24.0 / +9.1 ps | make_signoff_10 (`handoff-timing`) |

The first layout of the mended RTL reached the threshold swap with its output paths `res*_err` at +19.2 ps,
under the swap's guard, and the final RTL's layout did not (run `respin_1`). Flat timing of the recovered top
then read -7.7 ps on `scan_in[15]` into partition 3 and +13.8 ps on the insert command inputs, which the top's
own timing reads better, since it times the partitions as views and counts the port budgets from the top's
registers alone (review row F4). The flat-timing ECO raised 117 of the top's cells one flavour, with the top's
own hold held. The figures in parentheses are release 1.4's.

**Release 1.4 is commit `75a071f`: the 1.25 GHz grade with its area and power recovered.** It is release 1.3
with its surplus hold buffers taken out and its oversized cells made one drive smaller, on the routed databases,
as one scripted stage per level that moves no cell and reroutes only the nets it changes (specification, Area
and power recovery; scripts in [ar/](ar/), built by `make ar` into `build/ar/`). Ports, pins, pin order,
outline, clock trees, reset trees and the function are release 1.3's, so it takes release 1.3's place in the
chip. A `make signoff` from a clean checkout of `75a071f`, with the locked files beside it and an empty HOME,
passed all 28 steps in 62 minutes (run `make_signoff_8`): both 1.4 levels SIGNOFF PASS under `signoff run
--release` on their own configurations, which include the locked 1.25 GHz limits unchanged, with `[frozen]`
against release 1.3's final DEFs and goals set from the stage's own counts (`clu_channel_1250_ar` 29 checks,
`clu_top_1250_ar` 31 checks), every own check of release 1.3 on the 1.4 layouts, and the final DEF and GDS of
releases 1.0 to 1.3 equal to their recorded digests. It gave the same DEFs and GDS as the working build (run
`ar_signoff_1`), and their digests join the release records. Later commits leave release 1.4's build as it was,
and `make signoff` holds its final DEF and GDS to their digests.

![Release 1.4, removed and resized cells of the top](doc/images/ar/clu_top_changes.png)

| target (specification), release 1.4 | limit or aim | measured | run |
|---|---|---|---|
| partition and top sign-off | SIGNOFF PASS under `--release` | **PASS**, 29 and 31 checks (`--release`) | make_signoff_8 |
| setup at SS with 5% OCV, 1.25 GHz | slack >= 0; guard +16 ps | partition +22.9 ps, top +21.1 ps (sign-off) | make_signoff_8 |
| hold at FF | slack >= 0; guard +7 ps | partition +10.1 ps, top +8.7 ps (sign-off) | make_signoff_8 |
| flat timing, top with four partitions | guard +16 / +7 ps | core_clk setup +19.2 ps at SS, hold +10.8 ps at FF | make_signoff_8 (`flat-timing`) |
| hold buffers, top | aim <= 5,300, on scan links <= 1,270 | 4,909 (release 1.3: 10,557), 107 on scan links (5,065) | make_signoff_8 (`hold-census-1-4`) |
| hold buffers, partition | aim <= 548, each one left needed | 337; 320 tried and needed, 17 before outputs not tried | ar_recovery_1 |
| top's own standard-cell area | aim <= 6,060 um2 | 6,044.9 um2 (6,587.5), 46,147 cells (51,795) | make_signoff_8 |
| partition standard-cell area | below release 1.3's | 4,022.1 um2 (4,048.6), 24,409 cells (24,620) | make_signoff_8 |
| power at TT, sign-off workload | below release 1.3's | partition 8.044 mW (8.058), top 135.23 mW (135.57, estimate) | make_signoff_8 |
| standard-cell leakage, whole block | at most release 1.3's | 938.8 against 974.2 uW at SS, -3.6% (estimate from Liberty) | make_signoff_8 (`ar-leakage`) |
| leakage at TT, sign-off | at most release 1.3's (goal) | partition 0.01308 mW (0.01322), top 1.5822 mW (1.5847) | make_signoff_8 (`goals`) |
| idle power, gated | <= 18% of full load; below release 1.3's | whole block 6.010 mW at SS (6.044), 6.396 mW at TT (6.399), both levels lower; 11.34% / 9.76% of full load (11.27% / 9.65%) | make_signoff_8 (`idle-power`) |
| recovery size | no cell moved or added | partition 211 removed, 328 resized, 1,473 nets rerouted; top 5,648, 4,180, 18,475 | make_signoff_8 (`frozen`, `goals`) |
| reset to ready or valid at SS | 0.8 / 0.8 / 1.0 ns | 0.371 / 0.520 / 0.514 ns | make_signoff_8 (`reset-assertion`) |
| core_clk insertion and skew | <= 595 ps, <= 100 ps | 426.8 ps, 86.5 ps derated (release 1.3: 427.7, 87.7) | make_signoff_8 (`clock-report`) |
| scan shift through every chain | all 20 chains | pass, 0 wrong bits | make_signoff_8 (`scan-check`) |
| floorplan and channel widths | utilization within a point of release 1.3's; channels <= 12 um | 53.7% (54.3%), widest channel 8.03 um | make_signoff_8 (`floorplan-check-final`) |
| SLVT share, partition / top | <= 32% of cells | 0.70% / 2.37% | make_signoff_8 (`slvt-check`) |
| cache-hit latency | <= 12 core cycles | 11 | make_signoff_8 (`hit-latency`) |
| static IR drop, partition / top (estimate) | shares 1% / 2% | 0.62% / 1.01% | make_signoff_8 (`ir-estimate`) |
| hand-off timed alone against sign-off | within a few ps | +21.1 / +8.7 ps against +21.1 / +8.7 ps | make_signoff_8 (`handoff-timing`) |

The stage timed every change on both extractions, the hand-off's (which sign-off shares) and the router's,
with guards of 21 ps of setup and 10 ps of hold over sign-off's +16 / +7 ps, then routed, extracted and checked
the result (run `ar_recovery_1`, five rounds, with the review rows A1 to A10 of its plan). 4,954 of the top's
5,065 scan-link buffers went. The buffers in front of the SRAMs and the partitions, and on the top's port
paths, were not tried. The figures in parentheses are release 1.3's.

**Release 1.3 is commit `87cf984`: the 1.25 GHz grade, beside release 1.2's 1.125 GHz.** It is the same block
with `core_clk` at 0.8 ns, built again from release 1.1's RTL and bench at release 1.2's outline, ports, pins
and pin order, so that it takes release 1.2's place in the chip (specification, 1.25 GHz grade; scripts,
settings and constraints in [grade/](grade/), built by `make grade` into `build/grade/`). A `make signoff` from
a clean checkout of `87cf984`, with the locked files beside it and an empty HOME, passed all 24 steps in 55
minutes (run `make_signoff_7`): both grade levels SIGNOFF PASS under `signoff run --release` on their own
configurations, which include the locked 1.25 GHz limits unchanged, lock and record included
(`clu_channel_1250` 28 checks, `clu_top_1250` 31 checks, the top with release 1.2's ports, pins, pin order and
outline frozen), every own check of the grade, and the final DEF and GDS of releases 1.0 to 1.2 equal to their
recorded digests. It gave the same DEFs and GDS as the working build. Every level's worst setup at SS is above
the +16 ps guard and every hold at FF above +7 ps. The nine registers of review row E3 are in the scan chains,
and the chains are ordered by clock leaf after the tree, which took the partition's scan-link hold buffers from
1,182 in release 1.2 to 72. Later commits leave release 1.3's build as it was, and `make signoff` holds its
final DEF and GDS to their digests.

![1.25 GHz grade, cells by threshold flavour](doc/images/grade/clu_top_vt.png)

| target (specification), release 1.3 (1.25 GHz) | limit | measured | run |
|---|---|---|---|
| partition sign-off (both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 28 checks (`--release`) | make_signoff_7 |
| top sign-off | SIGNOFF PASS | **PASS**, 31 checks (`--release`) | make_signoff_7 |
| setup at SS with 5% OCV, 1.25 GHz | slack >= 0; guard +16 ps | partition +22.3 ps, top +21.7 ps (sign-off) | make_signoff_7 |
| hold at FF | slack >= 0; guard +7 ps | partition +12.7 ps, top +16.3 ps (sign-off) | make_signoff_7 |
| flat timing, top with four partitions | no violation; guard +16 / +7 ps | pass; core_clk setup +21.0 ps at SS, hold +12.8 ps at FF | make_signoff_7 (`flat-timing`) |
| reset to ready or valid at SS | 0.8 / 0.8 / 1.0 ns (port / core / fab reset) | 0.371 / 0.519 / 0.514 ns | make_signoff_7 (`reset-assertion`) |
| core_clk insertion and skew, whole domain | <= 595 ps, <= 100 ps | 427.7 ps, 87.7 ps derated | make_signoff_7 (`clock-report`) |
| port_clk trees | <= 595 ps, <= 80 ps skew | 143.5 ps, 40.9 ps derated | make_signoff_7 (`clock-report`) |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 229.2 ps, 51.0 ps derated | make_signoff_7 (`clock-report`) |
| scan shift through every chain | all 20 chains, with the nine E3 registers | pass, 0 wrong bits | make_signoff_7 (`scan-check`) |
| floorplan and channel widths | channels <= 12 um | pass, widest channel 8.03 um | make_signoff_7 (`floorplan-check`) |
| SLVT share | <= 32% of cells | partition 0.66%, top 2.07% | make_signoff_7 (`slvt-check`) |
| cache-hit latency | <= 12 core cycles | 11 | make_signoff_7 (`hit-latency`) |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | make_signoff_7 (bench) |
| outline, pins | release 1.2's | frozen ports, pins, pin order, outline pass | make_signoff_7 (`frozen`) |
| idle power, standard cells, gated | <= 18% of full load | 11.27% at SS, 9.65% at TT | make_signoff_7 (`idle-power`) |
| static IR drop, partition / top (estimate) | shares 1% / 2% | 0.62% / 1.01% | make_signoff_7 (`ir-estimate`) |
| hand-off timed alone against sign-off | within a few ps | +21.7 / +16.3 ps against +21.7 / +16.3 ps | make_signoff_7 (`handoff-timing`) |
| standard-cell leakage, whole block at SS | (reported beside release 1.2) | 974 against 1,266 uW, -23.1% (estimate from Liberty) | make_signoff_7 (`grade-leakage`) |

**Release 1.2 is commit `85cd70b`.** It recovers leakage by a threshold-voltage swap on the routed databases of
release 1.1: each standard cell outside the clock network takes the least leaky flavour that timing allows, on
a scripted stage that changes only cells' masters, each to its own footprint in another flavour (scripts in
[lp/](lp/)). Placement, every wire, via and fill shape, the pins, the outline and the function are release
1.1's; only the threshold implants of the GDS and the Liberty views differ. The sign-off configurations
`clu_channel_lp` and `clu_top_lp` include the locked limits unchanged, freeze ports, pins, placement, clock
tree, logic and every routing and via layer against release 1.1, and allow no cell added, removed or moved and
no net rerouted. A `make signoff` from a clean checkout of `85cd70b`, with the locked files beside it and an
empty HOME, passed all 22 steps in 65 minutes (run `make_signoff_6`): both release 1.2 levels SIGNOFF
PASS under `signoff run --release`, lock and record included (29 and 31 checks), every own check of release
1.2, and the final DEF and GDS of releases 1.0 and 1.1 equal to their recorded digests. It gave the same DEFs
and GDS of all three releases as the working build. The commits after `85cd70b` change only documents and run
records.

Release 1.2 changes, against release 1.1 (integration notes, Changes since release 1.1):

- standard-cell leakage at TT, sign-off: partition 45.4 to 21.0 uW (-53.8%), the top's own cells 166.1 to
  40.3 uW (-75.7%); the whole block at SS, our estimate, 3,233 to 1,266 uW (-60.8%, limit -40%);
- idle power 15.27% to 11.98% at SS and 10.10% to 9.82% at TT;
- setup at SS +16.9 ps in the partition (kept), +26.9 ps at the top and +25.3 ps in flat timing (guard +20 ps),
  where release 1.1 had +50.0 and +37.4 ps; hold, reset windows and clock figures as in release 1.1.

The swap took six rounds (run `lp_swap_1`): the partition's ports keep half of the top's slack through them,
its registers and the cells of the reset assertion paths keep their flavour, and both levels are timed on two
extractions.

**Release 1.1 is commit `ea4de8f`**, still built by `make` into `build/eco/`. It is a functional ECO on the
routed databases of release 1.0, done as the specification asks of a change after freeze: the RTL, bench,
constraints and flow of release 1.0 stay as they are,
the RTL and bench change is one patch in [eco/](eco/), and each level's change is a scripted stage on its routed
1.0 database with its own sign-off configuration (the same locked limits, a `[frozen]` table against 1.0 and the
ECO's own targets). A `make signoff` from a clean checkout of `ea4de8f`, with the locked limits beside it and an
empty HOME, passed all 27 steps in 99 minutes (run `make_signoff_5`): both levels of release 1.0 SIGNOFF PASS
(28 and 30 checks), both ECO levels SIGNOFF PASS under `signoff run --release`, lock and record included
(`clu_channel_eco` 29 checks, `clu_top_eco` 31 checks), and every own check of both releases. It gave the same
DEFs of both releases as the working build. The commits after `ea4de8f` change only documents and run records.

Release 1.1 changes what the ports do around resets, and nothing else (integration notes, Changes since release
1.0):

- every ready and valid that a reset clears now falls with the reset pin, within a window that the interface
  specification gives and a check of ours times on the routed levels, so no request, command or AXI transfer is
  taken on the first edge after a reset falls (review row N9);
- `fab_rst_n` is released synchronously to `fab_clk` and timed so, and the AHB front end, released by the pin
  itself, takes an access on the first edge after the release and holds it with wait states until it can serve
  it (review row N8). The host's AHB master no longer needs a reset synchronizer of its own;
- the hand-off's parasitics are extracted as sign-off extracts them, so the top timed from the hand-off alone
  reads sign-off's figures (run `handoff_timing_3`).

**Release 1.0 is commit `ffae533`**, signed off by a clean `make signoff` (run `make_signoff_4`) and `signoff run
--release` on both levels (runs `channel_release_1`, `top_release_1`). `make` still builds it, into `build/`,
and `make signoff-all` signs off every release's levels as `make signoff` did up to release 1.1.

Figures below come from run `make_signoff_6` on the release 1.2 layout
(records in [runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Figures that rest on the SRAMs'
typical-only views are estimates and are marked so.

![Release 1.2 cells by threshold flavour](doc/images/clu_top_vt.png)

| target (specification) | limit | measured, release 1.2 | run |
|---|---|---|---|
| partition sign-off (`signoff run --release`, both modes, SS/TT/FF) | SIGNOFF PASS | **PASS**, 29 checks | make_signoff_6 |
| top sign-off (`signoff run --release`) | SIGNOFF PASS | **PASS**, 31 checks | make_signoff_6 |
| setup at SS with 5% OCV, 1.125 GHz | slack >= 0; swap guard: lesser of the release 1.1 figure and +20 ps | partition +16.9 ps, top +26.9 ps (sign-off) | make_signoff_6 |
| hold at FF | slack >= 0; swap guard +7 ps | partition +8.6 ps, top +8.6 ps (sign-off) | make_signoff_6 |
| flat timing, top with four partitions, both modes, SS and FF | no violation; swap guard +20 ps / +7 ps | pass; core_clk setup +25.3 ps at SS, hold +8.8 ps at FF | make_signoff_6 (`flat-timing`) |
| standard-cell leakage at TT, partition / top's own cells (sign-off) | 40% below release 1.1 | 21.0 / 40.3 uW, -53.8% / -75.7% | make_signoff_6 (`goals`) |
| standard-cell leakage at SS, whole block | 40% below release 1.1 | 1,266 against 3,233 uW, -60.8% (estimate from Liberty) | make_signoff_6 (`leakage-check`) |
| swap size, partition / top | none added, removed or moved, no net rerouted | 18,183 / 44,523 cells swapped, frozen placement, clock tree, logic and layers pass | make_signoff_6 (`frozen`, `goals`) |
| reset to ready or valid, pin fall to output fall at SS | 0.8 / 1.2 / 1.5 ns (port / core / fab reset) | 0.61 / 1.04 / 1.24 ns | make_signoff_6 (`reset-assertion`) |
| core_clk insertion and skew, whole domain | <= 595 ps, <= 100 ps | 426.7 ps, 91.0 ps derated | make_signoff_6 (`clock-report`) |
| port_clk trees | <= 595 ps, <= 80 ps skew | 186.8 ps, 53.7 ps derated | make_signoff_6 |
| fab_clk tree | <= 350 ps, <= 80 ps skew | 216.7 ps, 45.4 ps derated | make_signoff_6 |
| clock-pin slew at TT | <= 60 ps | partition 38.3 ps, top 30.2 ps | make_signoff_6 |
| SLVT share | <= 32% of cells | partition 0.31%, top 2.21% (routed) | make_signoff_6 (`slvt-check`) |
| idle power, standard cells, gated | <= 18% of full load | 11.98% at SS (5.91 of 49.29 mW), 9.82% at TT | make_signoff_6 (`idle-power`, `idle-power-tt`) |
| static IR drop at the bumps, partition / top | 3% per rail, shared 1% / 2% | 0.21% / 1.28% (estimate: SRAMs at their Liberty power plus 4 mW), sign-off at TT | make_signoff_6 |
| cache-hit latency, FIFO read to result | <= 12 core cycles | 11 | make_signoff_6 (`hit-latency`) |
| sustained lookups per channel | >= 500 per 1,000 core cycles | 500 | make_signoff_6 (bench test=workload) |
| scan shift through every chain | all 20 chains | pass, 28,243 flops | make_signoff_6 (`scan-check`) |
| outline, partition / top | <= 7,056 / 88,842 um2 (locked goals) | 7,056 / 88,842 um2, unchanged | make_signoff_6 |
| releases 1.0 and 1.1 | final DEF and GDS as recorded | equal to [runs/releases.csv](runs/releases.csv) | make_signoff_6 (`release-digests`) |
| hand-off timed alone against sign-off | within a few ps | +26.9 / +8.6 ps against +26.9 / +8.6 ps | make_signoff_6 (`handoff-timing`) |
| power at TT, sign-off workload | (no limit) | 127.9 mW, estimate | make_signoff_6 |
| DRC and LVS | clean | pass at both levels | make_signoff_6 |

### Closed

- Release 1.6: the miss-table depth set once, in the package `clu_config`, for the channels and the AXI master
  (review row F5). The bench's case `depth_fill` fails on release 1.5's RTL built at 48 and passes on release
  1.6's at 37 and 48; the layout is release 1.5's, shown by equal netlists and proofs of the routed netlists
  against the new RTL (run `depth_1`). CI judges release 1.6 in its own make run: 50 of 50 steps in 22.6
  minutes at `CI_JOBS=6` on a clean clone of `caddceb`, beside a partition sign-off run (run `ci_17`), and 50
  of 50 in 20.0 minutes on a clean clone of `2988f07`, beside the clean `make signoff` (run `ci_18`), and in
  16.2 minutes at `CI_JOBS=8` on a clean clone of `caee418` on an otherwise idle machine (run `ci_19`).
- Release 1.6 signed off: a clean `make signoff` of `0a36c24`, 33 of 33 steps in 118 minutes, both 1.6 levels
  under `--release`, release 1.6's own checks and every own check of release 1.5's layout, and the final DEF
  and GDS of releases 1.3 to 1.5 equal to their digests (run `make_signoff_11`). Release 1.6's digests, equal
  to release 1.5's, join the release records.
- Release 1.6: a mutant of the AXI master's record that survived release 1.5's draw (channel 1's record set
  from the waiting AR's slot) is caught by a new bench case with stray beats on every channel's read IDs
  (`test=errors`, `test=stray_beats`); the top's mutant check now catches 30 of 30 (runs `depth_1`,
  `depth_signoff_1`).

- The miss bandwidth of the four channels together: the R path takes about 0.75 to 0.79 beats a fab_clk cycle
  with beats of four channels and 0.54 to 0.57 with one channel's, so above about 38 entries, with a 400 ns
  round trip, it bounds four channels' misses rather than the depth (specification, Misses and fills;
  interface, AXI4 master). Measured on release 1.6's RTL at 37 and 48 by the bench's case `miss_rate`, a patch
  on release 1.6's sources that `make miss-rate` applies to copies (run `miss_rate_1`). CI passed 50 of 50 steps
  on clean clones with the change (runs `ci_20`, `ci_21`).

- Release 1.5: the three RTL faults of releases 1.1 to 1.4 mended (review rows F1 to F3), each with a bench
  case that fails on release 1.1's RTL and passes on 1.5's (`test=reset_core`, `test=errors`), and the core
  reset's crossing entries narrowed so that the crossing check refuses release 1.4's netlist and passes 1.5's
  (run `respin_1`). The block built again from synthesis by the grade's flow and recovered by release 1.4's
  stage, with a flat-timing ECO after it (review row F4). A clean `make signoff` of `e7a88b7` passed 26 of 26 steps in 101 minutes (run
  `make_signoff_10`), after a first clean run stopped on libraries that the new step did not name (run
  `make_signoff_9`).
- CI judges the delivered release in its own make run: the placement gate, both equivalence proofs, the
  floorplan and scan check and `--early` of both levels on release 1.5's sources, constraints and flow, and
  coverage and mutants on its RTL, beside release 1.0's steps. On a clean clone of `e0db9b0` with an empty HOME, `make ci` passed 48 of 48 steps in
  18.6 minutes at `CI_JOBS=8` on an otherwise idle machine (run `ci_16`; 21.0 minutes beside a sign-off run,
  run `ci_15`).
- The documents give the hit latency of a bucket B hit (11 edges from the FIFO read, 17 from the handshake) and
  of a gated channel (one more), and close seven gaps of the interface.
- `make` and `make signoff` build the release being made and the two it starts from (releases 1.3 and 1.4);
  releases 1.0 to 1.2 are built by `make older-releases` and `make signoff-all`.

- Release 1.4, area and power recovery of the 1.25 GHz grade: its plan in the specification, read for faults
  (review rows A1 to A10, each with its fix or the reason for none), the census of hold buffers by class and
  clock leaf for releases 1.2, 1.3 and 1.4 (`make hold-census`, `make hold-census-1-4`), five rounds of the
  stage (run `ar_recovery_1`), the working build's sign-off (run `ar_signoff_1`) and the clean `make signoff`
  of `75a071f`, 28 of 28 steps in 62 minutes (run `make_signoff_8`). The aims on the top's hold buffers, its scan-link buffers and its area
  are met, and power, leakage and area fall at both levels.
- CI runs the release 1.4 configurations' lock and design checks and shows that they judge the grade's
  design, bench and model files: 29 of 29 steps in 11 minutes on a clean clone of `2a20484` with an empty HOME.
- The grade's leakage comparison with release 1.2 prints as a report, with no verdict or limit; release 1.4's
  leakage is bound to release 1.3's (`make ar-leakage`, whose test refuses a rise and a missing DEF).

- Release 1.3, the 1.25 GHz grade: a clean `make signoff` of `87cf984`, 24 of 24 steps in 55 minutes, both
  grade levels under `--release` (run `make_signoff_7`), every target of the specification held at 0.8 ns,
  and the grade's final DEF and GDS added to the release digests. A clean run had first failed the grade's
  leakage report, whose prerequisites read empty, so the kit's TT libraries were never built; the report now
  names them itself.
- The 1.25 GHz grade's plan in the specification, read for faults (review rows G1 to G11, each with its fix),
  its trial at placement with the worst 100 paths of each level classed by cause (run `grade_trial_1`), and
  fifteen rounds of closure with what each changed and gained (run `grade_closure_1`). No path needed an RTL
  change. The last rounds moved 10 ps of the grant round trip from the partition's output share to its input
  share, after a later clock for the request registers closed the grant but broke the clock report's skew
  limit, and padded the top's four partition pins alike, which took the core domain's skew from 100.2 to
  87.7 ps.
- In the grade: planned reset assertion trees, with every window within one clock period (0.371 / 0.519 /
  0.514 ns against 0.8 / 0.8 / 1.0 ns); the nine registers of review row E3 in the scan chains; chains ordered
  by clock leaf after the tree; hold buffers reported by class beside release 1.2's (`make hold-census`); the
  threshold swap at the end with a setup and hold ECO by flavour. The reset-assertion check now counts from
  the pin's own fall (release 1.2's fab reset window reads 0.53 ns, not 1.24 ns) and its test refuses a
  0.3 ns window at any limits.
- CI shows that the grade holds release 1.1's RTL and bench file for file and runs the grade configurations'
  lock and design checks: 26 of 26 steps on a clean clone of `ec5c783`, in 10 minutes with an empty HOME.

- Release 1.2: the threshold-voltage swap on the routed release 1.1 databases, signed off by a clean
  `make signoff` of `85cd70b`, 22 of 22 steps, both levels under `--release` (run `make_signoff_6`), with every
  target of the specification held and leakage 54% and 76% below release 1.1's at TT. The method was judged on
  one round and brought up in six (run `lp_swap_1`). New own checks: footprints of every swapped pair (refuses
  a moved pin, a lost instance, a missing DEF), leakage by flavour (refuses a small saving, a cell without
  Liberty, a missing DEF), idle power at TT, and the earlier releases' digests (GDS now written without
  timestamps, so a layout always gives the same bytes).
- CI shows that the release 1.2 configurations judge the same design, bench and model files as release 1.1's
  and runs their lock and design checks: 22 of 22 steps in 17 minutes on a clean clone of `85cd70b`.

- Release 1.1: the ECO fixes N8 and N9, the bench cases that cover them failed on the release 1.0 RTL and pass
  on 1.1 (run `eco_bench_1`), and the change had the review of an architecture
  change, whose two findings are fixed (review rows E1, E2). The ECO stage was brought up in six rounds, among
  them registers kept at their sites and setup repair of the new `fab_rst_n` wire to the AHB front end (run
  `eco_layout_1`).
- Release 1.1 signed off: clean `make signoff` of `ea4de8f`, 27 of 27 steps, with both ECO levels under
  `--release` (run `make_signoff_5`). The ECO's size stays within the targets set in its configurations from
  the patch's size: partition 22 cells added, 3 removed, top 118 added, 47 removed, none moved or resized.
- The hand-off of release 1.1 (`make eco-handoff`) times the top at +50.1 ps setup and +7.3 ps hold, against
  sign-off's +50.0 and +7.3 ps (`make handoff-timing` on the ECO levels, run `make_signoff_5`). On release 1.0
  it now reads sign-off's figures exactly (run `handoff_timing_3`); before, its SPEF was the flow's and it read
  16.7 ps worse.
- Two mutants that survived a draw of release 1.1 are now caught: a miss-table entry's drain flag during the
  fab-reset cleanup (the bench frees one entry and times a fab reset from a result, `test=reset_fab`), and a
  node of the retry pick tree stuck at 0, which left entry 28 unpicked when it alone waited for a retry (the
  bench fills exactly 29 entries behind a move, `test=insert`).
- `make signoff` runs the own checks of both releases beside the sign-off command, and the gate-level power runs
  two at a time: the clean run with four sign-off runs took 99 minutes, where one of release 1.0 with two took
  76 to 148.
- Release 1.0 as declared before: clean `make signoff` of `ffae533` and `signoff run --release` on both levels
  (runs `make_signoff_4`, `channel_release_1`, `top_release_1`), the floorplan, clock, power and IR work, the
  specification, interface, integration notes, review table, Murphi models and bench (see the records).

### Open

- The miss-rate measurement: the buckets of its 2,000 keys are partly cached (1.76 to 1.88 reads a result), so
  its results run a few per cent above the misses; the host answers oldest first under the sustained load; the
  window's phase moves the 800 ns figure by about 8%; only
  the RTL at a core clock of 0.8 ns was measured, and the measurement is outside CI (run `miss_rate_1`).
- Release 1.6: the block was not laid out or signed off at any depth but 37; at 48 only the bench and the proof
  against the routed top ran (run `depth_1`). `test=miss` on release 1.5's RTL at 48 fails in its deep-miss
  round and reaches its watchdog before `depth_fill`, whose own messages show only when it runs alone. The
  case's core reset holds no write outstanding (`test=reset_core` covers writes in a drain), its HOST_QUIET
  bound is read through AHB STATUS reads of about 9 ns each, and at 48 `test=reset_fab`'s round that keeps
  every entry waiting leaves eight entries idle.
- Releases 1.5 and 1.6: CI gates the partition's placement, not the top's: on the top the gate finds 8 unconstrained
  endpoints, the partitions' raw reset pins, which the partition's timing view gives no check. The top's
  constraints are held by its `--early` run in CI (`sdc`, `constrained`, `exceptions`). The recovery stage
  and the flat-timing ECO run on routed databases and are not in CI.
- Releases 1.5 and 1.6: the floorplan check's thinned bad case is release 1.0's partition, since thinning takes 1.5
  points off, which leaves release 1.0's 58.1% outside the plan's 58 +- 1 but the grade's 58.8% inside it.
- Releases 1.5 and 1.6: the flat-timing ECO raises cells after the flow; holding flat timing's port budgets in the
  flow's own repair was not tried. The top's own standard-cell leakage is 16.9% above release 1.4's at SS
  (estimate), from the 300 new registers and the raised cells.
- Releases 1.5 and 1.6: the bench's paired stray-beat case backs the R path up with 30 beats, which relies on
  a bank taking a beat only every three or four core cycles, and holds the stray beat over exactly one AR edge.
  The older stray-beat case of `test=errors` names entry 47, which no channel has at the built depth.
- Releases 1.0 to 1.4: their sign-off configurations keep the core reset's crossing entry without a `to` list,
  since their RTL has the fault that the narrowed entry refuses. `make signoff-all` was not run at 1.5 or 1.6.
  Release 1.1's ECO stage ([eco/](eco/)) and release 1.2's swap run ([lp/](lp/)) are not needed by release 1.6, so `make`,
  `make signoff` and CI leave them out; they ran at commit `3ac5a04`, where releases 1.0 to 1.4 were built on
  this machine and their final DEF and GDS equalled their digests (run `respin_1`). `make older-releases` still
  names them, but was not run after `3ac5a04`.
- Release 1.4: the partition's 17 hold buffers between its last registers and its outputs were not tried, since
  the views' clock-to-output figures, which the top's hold reads, are to stay; so not every one left is shown to
  be needed. The top's 2,064 buffers on port paths and 2,463 before the SRAMs and partitions were not tried
  either (specification, Hold buffers).
- Release 1.4: the router moved 7 clock nets of the partition and 11 of the top around the rerouted nets, so the
  clock figures differ from release 1.3's by up to 1.2 ps (skew 86.5 against 87.7 ps). Holding every other net
  as special wiring while routing (review row A5) was not tried.
- Release 1.4: the top's hold at FF is +8.7 ps, 1.7 ps over the guard, where release 1.3 had +16.3 ps; the
  stage lets a path fall to 10 ps on its estimate. A removed buffer whose path misses after routing is not put
  back; the stage's routed check stops it instead.
- Releases 1.3 and 1.4: the core domain's skew varies by layout: one build of the grade read 107.1 ps and two
  others 101.8 and 100.2 ps, against the limit of 100, before the partition pins were padded alike (run
  `grade_closure_1`, rounds 10, 12 and 13); release 1.3 reads 87.7 ps and release 1.4 86.5 ps. The partition's
  request registers still take their clock before the register at the mean arrival, from which the grant's
  budget counts; the budget split, not the tree, keeps the grant input at +22.3 ps, so a layout whose tree puts
  them late needs the split read again (review row G1).
- Release 1.3: the top's hold repair kept a 22 ps margin on the router's extraction alone, which left the 5,065
  scan-link buffers that release 1.4 recovers; the setting that a re-implementation would take instead is in
  run `ar_recovery_1` (not built, since release 1.3 keeps its digests).
- All releases: the layout stages take a netlist by content, not by its synthesis inputs (run
  `grade_closure_1`).
- Releases 1.0 to 1.2: the reset windows are up to about one clock period: 1.04 ns from `core_rst_n` to
  `req3_ready` (port period 1.28 ns) and 1.24 ns from `fab_rst_n` to the AXI valids (fab period 1.0 ns), because
  the reset pins cross the die through buffer chains of release 1.0 that the ECO does not touch. A transfer
  within the window has no defined outcome (interface specification, Resets). The grade's windows are within
  one period.
- Releases 1.0 to 1.2: the kit's delay cells as hold cells were taken only to global route (run
  `channel_hold_cells_1`).
- All releases: surviving mutants that no specified behaviour reveals: on the top, a one-cycle shortcut in the
  B FIFO's clear handshake when the fab reset lands in its last state, and the timing of a miss ended during the
  fab-reset cleanup on a channel; on the partition, an extra write into the FIFO entry at the write pointer,
  which no port can see. Mutants seen only with a clock gate's test pin raised are set aside, since both levels
  hold `test_mode` at 0 in function; scan shift covers that mode.
- Release 1.0: the partition's mutant 15 (entry 31's `state_b_q[1]` stuck at 1) was proved equivalent once (run
  `channel_signoff_11`) but its proof usually ends at the sign-off command's CPU limit and counts as a survivor;
  the mutant check passes.
- All releases: known weaknesses N6 and N7 (review table) stand, and fall to the software. Release 1.1's nine
  registers outside the scan chains (review row E3) are a test weakness of releases 1.1 and 1.2; the grade puts
  them back in the chains.
- Release 1.2: the partition's registers keep their flavour, since RVT registers move the port budgets'
  reference register and cost its worst path 1.1 ps; swapping them while holding the tree's loads was not
  tried (run `lp_swap_1`).
- All releases: not checked: capture-mode timing and test patterns, dynamic IR drop, current density, and any
  corner of the SRAMs but their typical view (integration notes, Estimates and what was not checked).

## Building and testing

The test command, which continuous integration runs on every landing, is

    make ci

It judges the delivered release, release 1.6, and release 1.0 side by side. The Makefile names the delivered
release once (`RELEASE_MAKE`, `RELEASE_BUILD`, `RELEASE_SRC` and the two `RELEASE_*_CONFIG`), and CI builds it
in that release's own make run: release 1.1's RTL with the patches of releases 1.5 and 1.6, the grade's
constraints and the grade's layout scripts. The sign-off command's lock, design, bench, mutant and coverage
checks run on both levels of release 1.0 and of release 1.6, and the lock, design, bench and mutant checks on
both ECO levels of release 1.1, all beside the layout steps. CI shows that release 1.2's configurations name
release 1.1's design, bench and model files, that the grade holds release 1.1's RTL and bench file for file,
that release 1.4's configurations name the grade's files, that release 1.5 holds the grade's partition RTL file
for file, that the top configurations of releases 1.5 and 1.6 each judge the same files as the one CI runs, and
that the bench's case `depth_fill` passes on release 1.6's RTL at depths 37 and 48 and fails on release 1.5's
at 48, and it runs the lock and design checks of releases 1.2 to 1.5. For release 1.0 and again in release
1.6's run, it synthesizes both levels, takes the
partition through placement with the placement gate (unconstrained endpoints, SDC names that match nothing,
illegal macros, unconnected supplies), proves the synthesized and placed partition equal to its RTL, routes the
partition and places the top on the partition's views from the same run, holds both placed levels to their
floorplan and scan targets, and runs the early sign-off of both levels on their placed DEFs. It checks that
release 1.6's configurations take their design and constraints from its sources and their partition views from
its build, and shows that the project's own checks refuse their bad cases. It took 19.0 minutes at `CI_JOBS=8`
on 15 cores on a clean clone of `c8f96b0` (run `ci_21`; 20.8 in `ci_20`, 16.2 in `ci_19`, each on an otherwise
idle machine) and ends with one line, `ci: N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make` | release 1.6's sources and netlists in `build/depth/`, its layout (release 1.5's) in `build/respin/` and `build/respin_ar/`, and the releases that starts from: the 1.25 GHz grade (release 1.3) in `build/grade/` and its release 1.4 recovery in `build/ar/`, each level from the RTL to GDS and its views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | `make`, then `signoff run --release` on both levels of release 1.6, its own checks and those of its layout, and the digests of the final DEF and GDS of releases 1.3 to 1.5 in [runs/releases.csv](runs/releases.csv) |
| `make signoff-all` | `make` and `make older-releases`, then the sign-off command and own checks on every release's levels (releases 1.1 to 1.6 with `--release`) |
| `make depth` | release 1.6: the patched copy in `build/depth/src` and its synthesis; `make depth-same-netlist`, `make depth-equivalence` (the routed netlists against its RTL), `make depth-test` (the case `depth_fill` at 37 and 48) and `make depth-test-before` (release 1.5 at 48), each with its refused case |
| `make miss-rate` | the bench's case `miss_rate` on copies of release 1.6's sources at depths 37 and 48: miss bandwidth and the R path's beat rate, sustained and draining, three seeds each; summary in `build/depth/rate/summary.txt` (outside CI) |
| `make older-releases` | release 1.0 from the RTL to GDS in `build/`, the release 1.1 ECO on it in `build/eco/`, and the release 1.2 swap on that in `build/lp/` |
| `make respin` | release 1.5: the patched copy in `build/respin/src`, both levels by the grade's flow in `build/respin/`, then the recovery stage with the flat-timing ECO, final checks, GDS and views in `build/respin_ar/` |
| `make respin-checks-only` | the project's own checks on the release 1.5 levels (`RESPIN_CHECKS` picks them); `make respin-same-partition`, `make respin-leakage`, `make hold-census-1-5`, `make respin-pictures`, `make respin-handoff` |
| `make ci-release CI_TARGETS=...` | targets in the delivered release's make run, as CI runs them; `make ci-release-configs` checks the configurations that CI takes for it |
| `make ar` | release 1.4: the recovery stage on each grade level's final database, the partition first, then final checks, GDS and views |
| `make ar-checks` | the project's own checks on the release 1.4 levels (`AR_CHECKS` picks some; `ar-verify-test` shows that the stage's routed check refuses limits it can't meet) |
| `make ar-leakage`, `make hold-census-1-4`, `make ar-pictures`, `make ar-handoff` | release 1.4's leakage by flavour against release 1.3's, its hold buffer census, its pictures in doc/images/ar, its hand-off in `build/ar/handoff/` |
| `make lp` | the release 1.2 swap: each level's routed 1.1 database with its cells' flavours changed, then final checks, GDS and views |
| `make lp-checks` | the project's own checks on the release 1.2 levels (`LP_CHECKS` picks some) |
| `make lp-handoff` | the hand-off of release 1.2 in `build/lp/handoff/` |
| `make footprint-check`, `make leakage-check` | on the release 1.2 levels (`make lp-checks LP_CHECKS=...`): every swapped pair of masters has one footprint in the kit's LEFs; the whole block's standard-cell leakage by flavour at SS and TT against release 1.1's |
| `make vt-pictures` | the pictures of the release 1.2 levels with cells coloured by flavour, in doc/images |
| `make eco` | the release 1.1 ECO: the patched copy in `build/eco/src`, its synthesis, and the ECO stage, fill, GDS and views of both levels on the routed 1.0 databases |
| `make eco-checks` | the project's own checks on the ECO levels (`ECO_CHECKS` picks some) |
| `make eco-handoff` | the hand-off of release 1.1 in `build/eco/handoff/` |
| `make reset-assertion` | on the ECO or swap levels (`make lp-checks LP_CHECKS=reset-assertion`): each ready and valid's fall after its reset pin, against the specification's window |
| `make grade` | the 1.25 GHz grade: synthesis at 0.8 ns of release 1.1's RTL with the grade's constraints, both levels to GDS and views in `build/grade/`, with release 1.2's swap and a setup and hold ECO by flavour at the end |
| `make grade-checks` | the project's own checks on the grade (`GRADE_CHECKS` picks some); `make grade-leakage`, the grade's leakage by flavour beside release 1.2's |
| `make grade-paths` | the worst 100 setup paths of each grade level by cause, at placement or at the stage that `PATH_STAGE` names |
| `make grade-pictures`, `make grade-handoff` | the grade's pictures in doc/images/grade, its hand-off in `build/grade/handoff/` |
| `make model` | the two Murphi models of the coherence and relocation protocol (needs Debian's `rumur`; outside CI) |
| `make sim` | the testbench in the project's simulator |
| `make clock-report` | the trunk plan's measured insertion delay and skew per region, from the routed levels |
| `make handoff` | the hand-off folder of release 1.0, `build/handoff/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, manifest |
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
| `rtl/` | Verilog, one module per file (release 1.0) |
| `eco/` | the release 1.1 patch of the RTL, bench and constraints, the ECO's points per level, its stage scripts and make rules |
| `lp/` | the release 1.2 threshold swap: its stage, timing set-up, partition boundary script, level settings and make rules |
| `grade/` | the 1.25 GHz grade: its constraints patch, level settings, the stage scripts that differ from the flow's, its setup and hold ECO, path classes and make rules |
| `ar/` | release 1.4: the recovery stage and its routed check, level settings, the final stage that reads it, make rules for the stage, leakage bound and pictures |
| `respin/` | release 1.5: the patch of the RTL and bench on the grade's sources, the flat-timing ECO of the top, and the make rules of its two runs |
| `depth/` | release 1.6: the patch of the RTL and bench on release 1.5's sources, and its make rules; the miss-rate measurement's bench patch and make rules |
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
