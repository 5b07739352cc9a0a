1.25 GHz grade: trial at placement
==================================

Both levels synthesized at 0.8 ns from release 1.1's RTL and placed on the release floorplans with release
1.0's settings, scan flops, clock gates, the 5% derate and the 25 ps uncertainty in (``make grade-synth``,
``make grade-channel``, ``make grade``, 8 threads, commit ``5dce4cd``). ``make grade-paths`` read the worst 100
setup paths of each placed level at SS, ideal clocks, with the placement's wire estimate, and classed each by
``grade/path_classes.py``: placement or floorplan where the path's ends lie more than 60 um apart in the
partition or 150 um in the top, or where a macro pin lies 30 um or more from the next cell; logic depth where
14 or more logic cells remain; sizing and threshold otherwise.

=========================== ======== =============================================================================
level and class             paths    worst path
=========================== ======== =============================================================================
partition, sizing           88       +41.7 ps, ``u_request.bkq_entry_q[4]`` to the port ``bkq_entry[4]``
partition, placement        10       +72.2 ps, ``u_result.resp_entry_q[2]`` to ``u_result.cmp_hit_q``, 135 um
partition, logic depth      2        +108.1 ps, ``u_result.res_hit_q`` to ``u_result.hits_q[31]``, 14 logic cells
top, sizing                 97       -101.4 ps, ``u_xbar.bank[0].u_bank.s2_tag[5]`` to ``fill_id[6][4]``
top, placement              3        -154.7 ps, ``u_chan3/scan_out[1]`` to the port ``scan_out[13]``, 414 um
top, logic depth            0
=========================== ======== =============================================================================

The partition met at placement, with 41.7 ps left on its worst path, a register and an inverter to a request
port under the 130 ps share of the grant round trip. Its longest wires (the slot compare into ``cmp_hit_q``,
135 um) and its deepest logic (the 32-bit statistics counters) have 72 ps and more.

The top's sizing class is one net. ``s2_tag[5]`` of bank 0 feeds both the bank's fill table and the AXI read
address at the south edge, through one INVx1 placed beside the AXI pins, so every fill-table register of the
bank sees a 300 um detour for a span of 20 um::

    u_xbar.bank[0].u_bank.s2_tag[5]$_DFF_P_/QN   SDFHx1_ASAP7_75t_L   (192.4, 39.3)  124.4
    _28562_/Y                                    INVx1_ASAP7_75t_L    (139.5,  7.2)  271.3
    rebuffer7883/Y                               BUFx3_ASAP7_75t_L    (139.5,  1.2)  366.7
    ...
    u_xbar.bank[0].u_bank.fill_id[6][4]$_DFFE_PP_/D                   (211.6, 46.0)  852.6   -101.4 ps

The release flow repairs setup only once the tree is built, so at placement nothing had split that net. The
placement class is the three core scan chains of partition 3, whose chain ends cross 414 um to the scan pins at
the south-west corner. In function mode they were held to the shift budget of 300 ps, which left the top 0 ps
for that wire (review row G2).

The same layout, routed: partition +3.2 ps at SS after repair, the grant round trip's request outputs; top
-55.2 ps on the three scan chain ends alone, every other path at +7.3 ps or more.

Fixes for the next run
----------------------

- Setup repair at placement (``grade/flow/detail_place.tcl``), so that placed timing reads close to the routed
  result before the tree is built. It takes the sizing class.
- Scan outputs keep only their hold check in function mode, with a whole cycle for setup (review row G2).
- The partition's shares of the grant round trip follow release 1.1's use (review row G1), and ``fab_rst_n``'s
  wire to its core-clock synchronizer is bounded by one core period after the host's 500 ps (review row G3).
- No path needed a change to the RTL: the one logic-depth path has 108 ps.
