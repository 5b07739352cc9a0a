Idle power with write-enable gates on the FIFOs
===============================================

The first measurement (run ``idle_power_1``) missed the limit at 21.3% of full load: the storage of the AXI
FIFOs and the AXI master's data registers, 2,243 flops of the top, and the 256 flops of each partition's request
FIFO were clocked every cycle of the idle run. The RTL now gives every FIFO entry a write-enable clock gate of
its own (the one-bit B FIFO aside), and the host-beat, read-address and R-capture registers load on gated
clocks only with a beat or an address. The enable multiplexers went with them: the top's own netlist fell from
26,108 to 22,725 cells and the partition's from 22,798 to 22,359. The top hangs the 23 new gates high in their
branches (run ``top_trunk_2``).

``make idle-power POWER_STAGE=final`` with each level's SS parasitics simulates the routed netlists of both
levels in the bench's ``test=workload`` and ``test=idle`` runs and computes standard-cell power at SS, macros
left out. All 6,529 flops and 25 gates of the top and all 5,438 flops and 57 gates of each partition are
annotated, 99.3% and 99.6% of pins.

=========== ============ ========== ============ ========== ===========
level       full load    idle       idle before  leakage    note
=========== ============ ========== ============ ========== ===========
clu_top     15.59 mW     3.53 mW    6.25 mW      1.52 mW    idle
u_chan0..3  9.17 mW each 1.08 mW    1.37 mW      0.44 mW    idle, each
all         52.29 mW     7.86 mW    11.73 mW     3.27 mW    idle
=========== ============ ========== ============ ========== ===========

::

    idle_power_pct 15.04 (limit 18 %)
    IDLE POWER PASS

The ratio fell from 21.30% to 15.04%. Leakage at SS and 100 C is now 42% of the idle figure; the clock trunk
and the free branches make most of the rest. The ratio at TT was not computed. The pending row is removed.
