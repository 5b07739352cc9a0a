Hand-off parasitics from sign-off's extraction
==============================================

The hand-off now carries parasitics extracted as sign-off extracts them, and the top timed from the hand-off
alone reads the sign-off figures of the release layout to the tenth of a picosecond. ``make handoff`` extracts
each level's routed DEF in OpenROAD (``scripts/handoff_extract.tcl``) with the kit's rules and via resistances,
and writes the constraints on those parasitics.

Cause
-----

The hand-off's SPEF was the views' SPEF, written by the router's own extractor from its database. Sign-off
extracts the routed DEF with OpenROAD's extractor, with the kit's via resistances set on the cut layers. Net by
net the router's file has a median of 13.4% more capacitance (113.8 against 105.3 pF in all) and 1.7% less
resistance. The router's extractor given the same DEF and via resistances writes the same values again, so it
cannot stand in. The core clock trunk is loaded most: ``trunk_local`` drives 65.6 fF against 45.5 fF, and
reaches its output 24 ps later at SS. On the worst setup path, ``ins_cmd_valid`` into
``u_insert.cmd_src_q[2]``, the reference register of the 355 ps budget then sees its clock about 19 ps late
while the capture register sees it only 6.5 ps late, since the free branch is faster on the router's values::

    point (SS, late)                 router's SPEF     hand-off SPEF     sign-off
    reference register clock pin     408.3 ps          388.7 ps          388.7 ps
    data arrival                     1162.5 ps         1139.3 ps         1139.3 ps
    capture clock pin                1240.1 ps         1233.6 ps         1233.6 ps

The reference register itself matters little. Swapping one input at a time:

=============================== ====================== ============ ===========
parasitics                      ``ins_`` reference     setup SS     hold FF
=============================== ====================== ============ ===========
router's                        ``u_xbar.rsp_data``    +39.6 ps     +9.1 ps
router's                        ``u_insert``           +41.9 ps     +9.1 ps
sign-off's extraction           ``u_xbar.rsp_data``    +57.3 ps     +7.3 ps
sign-off's extraction           ``u_insert``           +56.3 ps     +7.3 ps
=============================== ====================== ============ ===========

Without the via resistances the same extraction gives half the resistance and moves every clock pin about
10 ps earlier, but the worst setup path by 0.6 ps only (+55.7 ps).

Results
-------

================ ================================= ================== ================== ==========
check            worst path                        hand-off, before   hand-off, after    sign-off
================ ================================= ================== ================== ==========
setup, SS        ``ins_cmd_valid`` to              +39.6 ps           +56.3 ps           +56.3 ps
                 ``u_insert.cmd_src_q[2]``
hold, FF         ``u_xbar.bank[1].u_bank.tag_we``  +9.1 ps (another   +7.3 ps            +7.3 ps
                 to ``u_axi.u_ar_fifo`` entry 3    path)
================ ================================= ================== ================== ==========

Hold at SS reads +28.8 ps, as in sign-off. Setup at FF reads +263.6 ps against sign-off's +260.8 ps, because
the hand-off has one constraint file a mode, with its references picked at SS, while sign-off picks them again
at each corner (``u_xbar.bank[2].u_bank.data_wdata[8]`` at FF, 2.8 ps later than the SS pick).

The top's and the partition's SPEF are the sign-off command's files but for the date line. The extraction of the
top takes 32 s and 0.8 GB, the partition's 12 s. Input ports that no cell uses have no wire in this
extraction, so the timing check now looks such a driver up as a port and leaves it out like any driver
without a load. The hand-off missing 20 nets is still refused (``no parasitics for 20 loaded drivers``).

Not run
-------

- TT and shift mode were not timed from the new hand-off.
- The hand-off was built in a folder of its own on the release databases, with the layout targets held
  (``make -o``), so no layout stage was rebuilt first.
