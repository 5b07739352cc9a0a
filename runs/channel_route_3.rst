Partition with a second hold pass, final sign-off
=================================================

The second routed layout passed every layout check, but the grant input kept only 1.4 ps of hold at FF in
sign-off while its setup had 21.8 ps at SS. The flow saw the same endpoints 2.4 ps short of hold and had given
up on them: its hold repair aims at the whole 10 ps margin, and where it cannot reach the margin it leaves the
end as it is.

A second hold pass follows the margin pass in the tree and global-route stages, with a target of 0 ps and the
same 7 ps of setup slack kept. In a trial on the repaired tree it added one buffer on the grant and moved the
flow's figures from -1.9 to +1.4 ps of hold at FF, for 3.4 ps of setup at SS.

The partition was rebuilt from the netlist that synthesis had just remade (the reset synchronizers' test
bypass now built from kit cells), so this run changed the netlist and the flow together.

================================ ============== ==============
figure                           second route   this run
================================ ============== ==============
flow setup, func SS (ps)         +12.7          +8.2
flow hold, func FF (ps)          -2.4           +2.7
sign-off setup, func SS (ps)     +21.8          +5.9
sign-off hold, func FF (ps)      +1.4           +5.8
core_clk mean arrival, SS (ps)   214.8          207.5
clock skew, sign-off (ps)        15.4           21.4
hold buffers                     about 1,560    1,812
cell area, sign-off (um2)        4,090          4,127
utilisation (%)                  61.7           62.2
================================ ============== ==============

Both sign-off margins of the grant now sit near 6 ps. The worst setup and the worst hold are both the grant
(``bkq_grant`` to ``u_request.bkq_bucket_q[13]`` at SS, and to the request registers at FF).

The full sign-off run on this layout (``--record``) gave FAIL, with 22 checks passing. All that read the
layout passed: placement, grid, routing (0 router violations), DRC, LVS, parasitics, corners, slack, clocks
(clock-pin slew 39.1 ps at TT), electrical, sdc, constrained, exceptions, power (7.98 mW) and ir (0.24 %).
Equivalence, rtl, structure and crossings passed with the configuration's new scan, unread-input and crossing
entries. Only bench, coverage, mutants and gate simulation failed, all on the testbench's ``reset_fab`` and
``reset_all`` runs, which fail on the RTL as well. The project's own equivalence job proved the routed netlist
equal to the RTL (scan enable at 0, scan outputs left out).
