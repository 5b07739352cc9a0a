Release 1.1 ECO stage on the routed levels
==========================================

The ECO stage (``eco/apply.tcl``) takes the patched RTL's synthesized netlist and each level's routed 1.0
database, brings the fan-in cones of the registers and outputs named in ``eco/LEVEL.points`` into the database,
sweeps the gates that drove only the old logic, places the new cells with every other cell locked, repairs
slew, setup and hold on the changed nets alone, and routes the nets whose pins changed. The frozen flow's fill,
final, GDS and view scripts then run on it. It was brought up in six rounds, on the partition first and then on
the top; each round ran to the final database and its timing report in two to seven minutes on 8 threads.

Rounds
------

- **Cone import.** The partition took 3 registers and 16 gates, the top 9 registers, 2 outputs and 73 gates.
  Cones end on registers (by their name without the synthesis suffix), ports, macros and the cells that the RTL
  places by hand (the reset bypass gates). Two dead gates were swept in the partition, 39 gates and buffers in
  the top. The partition routed clean at once (37 nets).
- **Port buffers.** The first partition sign-off failed ``electrical:port_buffers``: the new cone read
  ``core_rst_n`` and ``req_valid`` before their port buffers. Cones now read a port's buffered net.
- **Scan chains.** The registers made asynchronous have no scan twin, so each leaves its chain and its successor
  shifts from its predecessor. On the top the scan link behind ``u_axi.ar_valid_q`` hung behind a buffer that
  also drove function, and the chain from ``scan_in[19]`` ended in nothing; the bypass now follows buffers that
  carry function too, and the stage stops if a scan flop has no scan load to move. ``u_axi.b_in_err_q``, whose
  input alone changed, keeps its scan cell and its place.
- **Equivalence.** ``u_axi.b_in_err_q`` differed from the patched netlist (it loads on ``axi_bready``, which now
  falls with the fab reset) and was added to the top's points.
- **Placement of replaced registers.** Replaced registers first took the centre of their neighbours:
  ``u_regs.hresp_q`` moved 130 um from the west edge, its clock arrived 35 ps late and the fab_clk skew rose from
  45.3 to 80.5 ps (limit 80). Replaced and new registers now start at the old or twin register's site and
  orientation, and only cone cells take the centre of their neighbours.
- **Recovery of fab_rst_n.** Released by the pin itself, the AHB front end on the west edge is some 270 um from
  ``fab_rst_n`` on the south edge. With slew and hold repair alone the recovery path missed by 30 ps at SS
  (input budget 500 ps, 12 slew buffers); with setup repair of the changed nets it met with 124.7 ps to spare,
  and the hold repair of the removal checks needed 37 buffers instead of 96.

Results
-------

Flow timing of the final databases with the router's extraction (``reports/final_timing.txt``), and the ECO's
size:

========================= ===================== ===================== =====================
figure                    partition 1.0 / 1.1   top 1.0               top 1.1
========================= ===================== ===================== =====================
setup core_clk, SS        +13.2 / +13.2 ps      +39.5 ps              +37.9 ps
setup fab_clk, SS         (none)                +127.2 ps             +124.7 ps
hold core_clk, FF         +9.1 / +9.1 ps        +9.1 ps               +9.1 ps
hold fab_clk, FF          (none)                +10.7 ps              +10.7 ps
router and antenna        0 / 0                 0                     0
cells added               22                                          118
cells removed             3                                           47
nets rerouted             37                                          222
========================= ===================== ===================== =====================

The project's own checks on the ECO levels (``make eco-checks-only``) passed: clock report (fab_clk 216.9 ps,
45.3 ps skew, as in 1.0), scan shift through all 20 chains (28,243 flops), four-state reset check, flat timing in
both modes at SS and FF, the reset assertion windows (0.61 ns port, 1.04 ns core, 1.24 ns fab at worst), hit
latency 11 cycles and the floorplan check against the 1.0 layout's utilization. The hand-off of the ECO levels
timed alone reads +50.1 ps setup at SS and +7.3 ps hold at FF.

Not done: the ECO stage does not repair paths that it does not touch, and its repair times with placement
estimates, so the final check is the sign-off command's.
