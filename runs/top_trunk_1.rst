Top clock trunk, first builds
=============================

The trunk is built by ``flow/trunk.tcl`` on the placed top. core_clk enters at the centre of the south edge.
A BUFx16f beside the pin drives the M7 run north to the middle band (y = 106.4 um), where a second BUFx16f
splits it. Two BUFx12f stand between each pair of partitions (x = 115 and 327 um) and drive M6 east and west to
a BUFx12f right below each partition's core_clk pin. A third branch of the split serves the top's own regions:
one buffer beside each clock gate and one at the centre of the free-running registers. Every place is computed
from the pin, the partitions' pins, the SRAM tops and the gates, which are found by query. The regional trees
are then built by the tree builder on the tap nets alone (free branch, bank-array gate output, insert-engine
gate output, fab_clk), with the skew bounded. The SRAMs' clock pins are taken off the bank-array gate's net
before that, and each is given a buffer of its own beside the nearest leaf buffer of the register tree. Last,
delay is added at branch roots so that the gates see the edge with the partition pins and every region's
registers with the partitions' registers.

Run 1: placed abstract of the partition
---------------------------------------

Against the partition's placed abstract the partition pins came at 249 ps (SS, late derate, placement
estimates), against the plan's 170::

    trunk_west                         BUFx12f_ASAP7_75t_L       118.5 ps at  115.65  106.52
    trunk_partition0                   BUFx12f_ASAP7_75t_L       232.1 ps at   62.68  125.14

The last buffer took 114 ps: in the placed abstract the core_clk pin carries every register clock pin of the
partition, since it has no tree yet. With the partition's routed views, whose core_clk pin is the input of its
root buffer, the same trunk gave 149.7 ps, and the top switched to those views.

The SRAM clock pins first joined the nearest leaf net directly. Their 25 fF each put them at 490 to 547 ps,
40 ps behind the bank registers, which costs hold at the SRAM inputs. With a BUFx12f of their own on the leaf
buffer's input they came within the registers' spread (389 to 407 ps, estimated).

Run 2: first route
------------------

Balanced to the partition pins plus 210 ps (the mean of the partition view's clock tree paths), with the
regional trees' skew bounded at 30 ps, the top routed clean, but flat timing of the routed top and partitions
failed the skew limit:

=============================== ========= ========= ========== ==========
region (SS, ps)                 nom min   nom max   der min    der max
=============================== ========= ========= ========== ==========
partitions                      381.7     399.9     345.1      419.9
bank array registers            348.2     386.3     314.7      405.6
free branch                     354.8     372.4     324.9      391.1
whole core domain               348.2     399.9     314.7      419.9
=============================== ========= ========= ========== ==========

That is 105.2 ps of derated skew against 100. Two causes: the partition's own latency in flat timing is
221 ps nominal (232 ps late-derated), not 210, and the bank-array tree came out 38 ps wide from bank 0 to the
slice registers under partitions 2 and 3. The partition latency was set to 232 ps (late-derated, as the trunk
balances) and the trees' skew bound to 20 ps.

Run 3: non-default rule
-----------------------

With those two changes the domain passed at 88.0 ps. The router, however, wrote every trunk wire as taper, at
the least width and without the rule's spacing, because the layers' width tables lack twice the width (the
router's warning is quoted in the tool notes, log excerpts).

M6 and M7 allow only 32, 160, 288, 416 and 544 nm, so a rule of twice the width is not legal. The rule is now
160 nm wide with 72 nm of space on M6 and M7 alone. It holds on all but 17 um of wire near pins, and the partition
pins came 25 ps earlier (147 ps nominal).

=============================== ========= ========= ========== ==========
region (SS, ps)                 nom min   nom max   der min    der max
=============================== ========= ========= ========== ==========
partition pins                  147.0     148.2     135.6      155.6
partitions                      355.2     373.4     322.5      392.1
bank array registers            353.3     370.4     321.5      388.9
bank array SRAM clocks          359.9     372.1     328.3      390.7
insert engine                   384.5     385.2     354.6      404.5
free branch                     368.0     379.8     338.5      398.8
whole core domain               353.3     385.2     321.5      404.5
fab_clk                         187.8     195.8     170.4      205.6
port_clk0 to 3 (in partitions)  121.0     123.2     107.1      129.3
=============================== ========= ========= ========== ==========

Whole core domain: 404.5 ps insertion and 83.0 ps skew with the derate (limits 595 and 100; the plan's budget
was 452 and 82). The insert engine's 32 registers set the maximum: the padding chains came out 8 to 14 ps
slower once routed than on placement estimates, while the bank-array tree came out 18 ps faster.
