Top die resized to 442 x 201 um
===============================

The top's own logic came out at about 26,000 cells against the 18,000 that the plan was sized for, mostly in
the host data path (the R FIFO, the host beat pipeline in the crossbar and the AR FIFO). At the plan's
430 x 196 um die, global placement gave 56.0 % utilization (cells without taps, and macros, over the core),
against the specification's starting 53 %. We kept the 2.2:1 outline and solved for the core that gives 53 %
at the placed cell area: 442 x 201 um, with the core 1.08 um inside, cut to whole rows and sites.

What moved with it:

- The partitions stay in one row along the north edge, all R0, with 8 um channels. They now start at
  x = 13, 119, 225 and 331 um, so the row is centred on the die and both halves of the trunk are mirror images.
  Their bottom edge is at 127.78 um.
- Banks 2 and 3 move 12 um east, so that every bank still stands flush with a core edge.
- The middle band between the SRAM halos and the partitions grows from 33.5 to 38.7 um of rows.
- South-edge pins keep their offsets from the centre, so core_clk stays at the centre (x = 221 um).
- The bank-array gate and the insert-engine gate, each with its enable register and the inverter behind the
  register's QN, are fixed beside each other before placement: the bank-array gate on the trunk's split in
  the middle band, the insert-engine gate among the engine's logic in the south band.

Placement results (SS, 5 % derates, ideal clocks, estimated wires; the netlist of 22:41):

==================================== =========== ============= ============ ================
run                                  utilization core_clk WNS  core TNS     core_rst_n bound
==================================== =========== ============= ============ ================
430 x 196 (plan)                     56.0 %      -8.4 ps       -170 ps      -44.4 ps
442 x 201, gates placed freely       53.1 %      -83.5 ps      -23,599 ps   -62.0 ps
442 x 201, gates fixed               53.1 %      +35.1 ps      0            +15.0 ps
442 x 201, gates fixed, routed views 53.1 %      +2.3 ps       0            +73.1 ps
==================================== =========== ============= ============ ================

The second row's misses were all in bank 3's fill table, 17 to 33 um from start to end::

    core_clk   slack   -83.5 ps    16.9 um  u_xbar.bank[3].u_bank.s2_tag[9]$_DFF_P_/QN -> u_xbar.bank[3].u_bank.fill_live[2]$_DFF_P_/D

The path ran through three load_slew buffers of 60 ps each. The bank's logic sits at the die's centre, near the
allocator and the host beats, while its SRAMs are at the east edge. Electrical repair buffered s2_tag's long
branch toward the tag SRAM and left the fill-table compare behind that chain. This is repair's choice of
topology, not a lack of room: with the gates fixed the same netlist placed with +35.1 ps, and setup repair
after the tree closes such paths. The last row reads the partition's routed timing views in place of the
placed abstract.

The core_rst_n bound (set_max_delay 888.8 ps to each partition's reset pin) is the front end's known budget
question. It passes in the last two rows, but it stays sensitive to the wire from the south pin to the
farthest partition, about 285 um.

Unchecked: the floorplan check still holds the plan's 430 x 196 die as its target, so its die line fails
until that figure moves with the plan.
