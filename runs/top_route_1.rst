Top to the routed database, trunk balanced on global routes
===========================================================

After the first builds (see the trunk's first record) the whole core domain passed at 83.0 ps of derated
skew, but the balance was judged on placement estimates. Once routed, the padded branches were 8 to 14 ps later
than those estimates and the bank-array tree 18 ps earlier. The insert engine's 32 registers ended up as the
latest core sinks:

=============================== ============ ============
region, nominal late (ps)       estimated    routed
=============================== ============ ============
bank array registers (mean)     362.5        362.3
insert engine (mean)            370.8        384.9
free branch (mean)              368.0        376.3
=============================== ============ ============

Two changes followed, each judged on the routed database by the clock report.

- The balance now reads arrivals on global routes (an incremental route after each pad). On them every
  region came out 13 to 20 ps later than routed and extracted, but by about the same amount in each region,
  so that the differences held. Derated skew of the whole domain: 83.0 to 80.3 ps.
- Each pad step tries BUFx2, BUFx3, BUFx4 and BUFx6f and keeps the one that brings the branch nearest its aim,
  and the gates' clock pins take one pad each to meet the partition pins. Derated skew: 80.3 to 74.4 ps.

The trunk's routes, from the final DEF: 103.9 um of M7 from the pin's buffer north to the split, 212.1 um of
M6 east and west from the split, and each branch to the partition drivers on M6 with short M7 jogs, all at
160 nm under the trunk rule (tapered only at the pins of partitions 0 and 1, about 2 um).

Clock report on the routed top and partitions (flat, SS, scripts/clock_report.tcl):

================================ ======= ======== ======== ======== ========= ========= =========
region (ps)                      sinks   nom min  nom max  nom skew der. min  der. max  der. skew
================================ ======= ======== ======== ======== ========= ========= =========
partition pins (tap)             4       163.8    167.1    3.3      151.1     175.4
bank-array gate clock pin        1       156.9    156.9             144.1     164.8
insert-engine gate clock pin     1       159.2    159.2             146.3     167.2
channel u_chan0 (each alike)     5085    372.2    389.2    17.0     337.9     408.6     70.7
bank array registers             3423    372.6    389.7    17.2     339.3     409.2     69.9
bank array SRAM clock pins       12      378.7    390.4    11.8     345.6     410.0     64.3
insert engine                    32      392.0    392.7    0.7      360.8     412.3     51.5
free branch                      1415    367.9    380.0    12.1     338.6     399.0     60.4
whole core domain                25222   367.9    392.7    24.8     337.9     412.3     74.4
fab_clk                          1659    187.2    195.1    7.9      169.8     204.8     35.0
port_clk0 to 3 (each)            353     121.0    123.2    2.1      107.1     129.3     22.3
================================ ======= ======== ======== ======== ========= ========= =========

The specification's limits are 595 / 100 ps for core_clk, 595 / 80 for the port trees and 350 / 80 for fab_clk
(derated insertion / skew). The plan's budget was 170 ps to a partition pin, every core sink at 390 to 430 ps
nominal, 452 ps insertion and 82 ps skew derated. We are about 20 ps earlier than the plan's window on every
sink, which costs nothing, and within its skew.

Stage results of this run (SS and FF in one run, 5 % derates; estimates up to global route, extraction at
the end; hold in ps at FF, where it is tightest):

================ =========== ========== ========= ========== ========== ===== ==================== ========
stage            core setup  fab setup  core hold fab hold   overflow   DRC   cells, area (um2)    time
================ =========== ========== ========= ========== ========== ===== ==================== ========
08 placement     +2.3        +150.1     n/a       n/a        routable         36,996, 5,528        25 s
10 after repair  +10.8       +49.2      +10.0     +10.0                                            34 s
11 global route  +22.0       +66.9      +10.0     +10.0      0                6,624                40 s
final, flat      +27.9       +90.5      +8.4      +9.8                  0     49,112, 6,624        10 s
================ =========== ========== ========= ========== ========== ===== ==================== ========

The tree stage took 38 s, detailed routing 16 s (0 violations, 0 antenna violations), fill 2 s, and each
flat timing run about 11 s. Utilization on
the routed top is 54.3 % (cells and macros over the core, taps and fill aside); 11.7 % of the cells are SLVT.
Hold repair added 3,873 hold buffers, 1,459 of them in the four bank columns beside the SRAM pins.
Global routing left 69 gcell edges over the capacity that the 0.25 adjustment leaves, each on a free track,
so no edge is over its real capacity.

What fails or was not checked:

- Flat timing at SS in functional mode misses the core_rst_n bound by 29.0 ps on 8 endpoints in u_chan3
  (core_rst_n to registers behind the partition's reset synchronizer bypass). The budget of that path is shared
  between the levels and is the front end's open question; the wider die lengthened the top's part.
- At the top alone (partition by its timing view) the req ports of each partition miss hold by 89.7 ps at SS
  and 61.5 ps at FF (25 endpoints each): the view asks about 87 ps of hold at its req pins, and the top's
  at_mean_arrival finds no register of port_clkN at the top to count from. Flat timing meets hold there
  (+5.2 ps at FF), so the constraint, not the layout, is at fault.
- Global-route repair inserted about 9,800 buffers on nets into or over the partitions for edge rates that no
  limit asks for (the repair's message is quoted in the tool notes). It routed clean, and it was left on.
- No GDS yet: the merge script has no way to leave the SRAMs, which are abstracts in this kit, empty.
- signoff was not run on the top.
