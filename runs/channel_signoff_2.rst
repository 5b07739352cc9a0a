Partition sign-off, second full run
===================================

The full sign-off of ``clu_channel`` was run on the routed partition with input port buffers and the 7 ps setup
margin kept by hold repair (``signoff run signoff/clu_channel.toml -j 8 --record``). The verdict is FAIL, and
every check that reads the layout passed::

    PASS  placement, grid, routing, drc, lvs, parasitics, corners
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  sdc, constrained, exceptions
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed

========================================= ===========
figure                                    value
========================================= ===========
setup slack, func SS                      +21.8 ps
setup slack, func TT / FF                 +66.5 / +88.6 ps
hold slack, func SS / TT / FF             +5.6 / +3.0 / +1.4 ps
core_clk mean arrival, SS / TT / FF       214.8 / 159.7 / 128.8 ps
port_clk mean arrival, SS / TT / FF       117.1 / 88.7 / 72.7 ps
clock skew (sign-off's figure)            15.4 ps
port skew                                 9.1 ps
clock-pin slew at TT (largest)            38.6 ps
cell area                                 4,090 um2
utilisation                               61.7 %
wire length                               171,475 um
router violations                         0
power (workload)                          8.01 mW
static drop                               0.17 % (1.2 mV)
========================================= ===========

The checks that failed do not read the layout:

* bench, coverage, mutants and gate simulation: the testbench's ``reset_fab`` and ``reset_all`` runs fail on
  the RTL too (an IDLE_LIMIT write gets OKAY in the first cycle after a fab reset).
* equiv and rtl: the scan chains added in layout are not listed under ``[[inserted]]``, so ``scan_out`` and
  every register's next state differ from the synthesized netlist. The routed netlist was proved equal to the
  RTL by the project's own equivalence job with ``scan_en`` held at 0 and ``scan_out`` left out.
* structure: 38 unread inputs (``bkr_data[120]`` and others) are not listed under ``[[allow]]``.
* crossings: the reset and FIFO crossings have no ``[[crossing]]`` entries.

The worst hold is the grant input at FF (+1.4 ps). It rests on the port's 0 ps minimum input delay; flat
timing with the top replaces that with the allocator's own path. Every other input keeps at least 8 ps and
every register-to-register path 10 ps.

This run also wrote ``runs/signoff.csv`` (20 figures), which the record check compares against from now on.
