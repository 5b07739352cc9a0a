Release 1.1 bench against release 1.0
=====================================

The release 1.1 patch adds bench cases for every port that the reset change touches, inside the four reset
runs of the bench (the sign-off command takes twelve runs at most): a transfer offered on the first edge after
each reset falls, with the fall at 10%, 50% and 90% of the period after an edge (``reset_edge_port``,
``reset_edge_core`` and ``reset_edge_fab`` parts), each reset at its minimum length alone, together and
staggered in mid-traffic (``reset_min`` part), and an AHB read and write on the first ``fab_clk`` edge after
``fab_rst_n`` rises, released 0.10, 0.25 or 0.45 ns after an edge. The host's AHB master lost its own reset
synchronizer. From the design review of the change (row E2), the host model also checks that ``axi_rready`` and
``axi_bready`` stay low at the first two ``fab_clk`` edges after the pin rises.

The patched bench was run on both RTLs in Verilator (``--binary --timing``, ``+period_ns=0.8888`` last, as the
sign-off command runs it) and in the project's simulator, seed 1. The four reset parts were also run alone.

Results
-------

=================================== ============================ ============================
run                                 release 1.0 RTL              release 1.1 RTL
=================================== ============================ ============================
the twelve runs of design.json      12 fail                      12 pass, 14.3 s in all
``reset_edge_port`` alone           fail, 38 errors              pass
``reset_edge_core`` alone           fail, 214 errors             pass
``reset_edge_fab`` alone            fail, 94 errors              pass
``reset_min`` alone                 fail, 49 errors              pass
=================================== ============================ ============================

The non-reset runs fail on release 1.0 only through the new readies check, since release 1.0 keeps
``axi_rready`` and ``axi_bready`` high in a fab reset. Lines from release 1.0::

    ERROR at 927.470 ns: req0_ready high at port edge 1 of port_rst_n0, 1.152 ns after it fell
    ERROR at 979.070 ns: request tag 01 offered on the first port_clk0 edge after port_rst_n0 fell was taken at 927.470 ns, during the reset
    ERROR at 979.070 ns: request tag 01 offered on the first port_clk0 edge after port_rst_n0 fell got no result
    ERROR at 894.190 ns: req0_ready high at a port_clk0 edge 0.279 ns after core_rst_n fell
    ERROR at 894.710 ns: ins_cmd_ready high at core edge 1 of the core reset, 0.799 ns after core_rst_n fell
    ERROR at 901.255 ns: insert command tag 00 offered on the first core_clk edge after core_rst_n fell was taken at 894.710 ns, during the reset
    ERROR at 907.730 ns: AXI ARVALID 1 AWVALID 1 WVALID 1 RREADY 1 BREADY 1 at fab edge 1 of the reset, 0.900 ns after fab_rst_n fell
    ERROR at 1422.730 ns: write of 21 to IDLE_LIMIT on the first fab_clk edge after fab reset was lost, register reads 16
    ERROR at 1493.730 ns: AHB read of IDLE_LIMIT on the first fab_clk edge after fab reset returned 002efb08, the register holds 00000010
    ERROR at 16.730 ns: RREADY 1 BREADY 1 at fab edge 1 after fab_rst_n rose, 0.750 ns after it, before the fab domain leaves reset

The readies check was seen to fail on a copy of the release 1.1 RTL whose ``axi_rready`` and ``axi_bready``
follow the raw pin (every run fails, ``RREADY 1 BREADY 1 at fab edge 1 after fab_rst_n rose``).

Changes to existing checks
--------------------------

- ``fab_rst_n`` is released synchronously, 0.10, 0.25 or 0.45 ns after a ``fab_clk`` edge in turn.
- The access after a fab reset goes out on the first edge and must complete with OKAY after wait states, the read
  with the register's value and the write read back. Before, it went out on the third edge and ERROR or a lost
  write were accepted.
- The reset checks apply from the first edge after the fall, where they used to exempt the first edge of a port
  reset, two core edges for ``ins_cmd_ready`` and six port periods for ``reqN_ready`` under a core reset.
- Port resets in ``reset_all`` are held exactly 8 periods, where an arbitrary phase could give 7.4.
- A result pulse on the first core edge of a core reset is judged but not counted towards the counters that the
  reset clears.

Not run: seeds other than 1 for the twelve runs (``random`` with seeds 2 to 5 and ``reset_fab`` with 2 and 3
passed on release 1.1), and the scan and four-state benches, which use neither the host model nor the reset
controller.
