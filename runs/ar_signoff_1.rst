Release 1.4: sign-off of the working build after recovery round 5
=================================================================

Both levels of release 1.4 as ``make ar`` builds them at commit ``acf8e5a`` (round 5 of run
``ar_recovery_1``), 8 threads, signed off by ``signoff run --record`` on their own configurations
``clu_channel_1250_ar`` and ``clu_top_1250_ar``, which include the locked 1.25 GHz limits unchanged, the
partition first and the top on the recovered partition's views. Each ``[frozen]`` table holds the level to
release 1.3's final DEF: ports, pins, pin order, outline, clock tree and logic, and in the top the layers V7 to
M9, which carry only power::

    SIGNOFF PASS clu_channel_1250_ar: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clu_top_1250_ar: 30 passed; not applicable: antenna, rebuilt, faults, record
    goals (partition): cells_moved 0, cells_added 0, cells_removed 211, cells_resized 328, nets_rerouted 1,473,
                       leakage 0.013080 mW (at most 0.013224)
    goals (top):       cells_moved 0, cells_added 0, cells_removed 5,648, cells_resized 4,180, nets_rerouted 18,475,
                       leakage 1.58215 mW (at most 1.5847)

The partition's run took 10 minutes at 6 threads and the top's 33 at 8, 28 of them in the DRC deck. The stage
counted 18,476 rerouted nets in the top and sign-off 18,475. Sign-off counts no fill among the cells added.

Figures against release 1.3
---------------------------

=================================== ======================== ========================
figure (sign-off unless named)      release 1.3              release 1.4, this run
=================================== ======================== ========================
partition setup / hold              +22.3 / +12.7 ps         +22.9 / +10.1 ps
top setup / hold                    +21.7 / +16.3 ps         +21.1 / +8.7 ps
flat timing, core_clk SS / FF       +21.0 / +12.8 ps         +19.2 / +10.8 ps
partition cells / area              24,620 / 4,048.6 um2     24,409 / 4,022.1 um2
top's own cells / area              51,795 / 6,587.5 um2     46,147 / 6,044.9 um2
hold buffers, partition / top       548 / 10,557             337 / 4,909
  on scan links, partition / top    72 / 5,065               2 / 107
partition power at TT               8.058 mW                 8.044 mW
partition leakage at TT             0.01322 mW               0.01308 mW
top power at TT (SRAMs typical)     135.57 mW (estimate)     135.23 mW (estimate)
top's own cells at TT, internal /   49.11 / 4.64 mW          48.94 / 4.53 mW
  switching (with the partitions)
top leakage at TT                   1.5847 mW                1.5822 mW
leakage, whole block, std cells     974.2 uW SS, 102.5 TT    938.8 uW SS, 99.2 TT
                                                             (-3.6% / -3.3%, estimate)
core_clk insertion / skew           427.7 / 87.7 ps          426.8 / 86.5 ps derated
fab_clk, port_clk insertion / skew  229.2 / 51.0, 143.5 /    228.8 / 50.7, 143.1 /
                                    40.9 ps                  40.7 ps
reset windows (port / core / fab)   0.371 / 0.519 / 0.514 ns 0.371 / 0.520 / 0.514 ns
SLVT share, partition / top         0.66% / 2.07%            0.70% / 2.37%
IR estimate, partition / top        0.62% / 1.01%            0.62% / 1.01%
idle power, whole block, SS / TT    6.044 / 6.399 mW         6.010 / 6.396 mW
idle of full load, SS / TT          11.27% / 9.65%           11.34% / 9.76%
hand-off timing, top                +21.7 / +16.3 ps         +21.1 / +8.7 ps
=================================== ======================== ========================

The SLVT share rises only because the removed hold buffers leave fewer cells to count against; no cell became
SLVT. The clock figures moved by up to 1.2 ps because the router moved 7 clock nets of the partition and 11 of
the top around the rerouted nets (run ``ar_recovery_1``); the trees' cells, sinks and loads are release 1.3's.

Own checks of the working build (``make ar-checks-only``, 3 threads each, beside the sign-off runs): clock
report, scan shift through all 20 chains with 0 wrong bits, four-state, flat timing in both modes at SS and
FF, reset assertion and its test, hit latency 11 core cycles, SLVT share, final floorplan (utilization 53.7%
against 54.3% within a point, widest channel 8.03 um), boundary budgets (the grant arrives 71.5 ps after the
mean clock arrival against its 55 ps minimum), IR estimate, leakage against release 1.3, hold census, the
hand-off timed alone (+21.1 / +8.7 ps against sign-off's +21.1 / +8.7 ps) and its test, the routed check's
test, and idle power at SS and TT, all passed. Idle power falls at both levels (top 2.595 against 2.623 mW,
each partition 0.854 against 0.856 mW at SS), but its share of full load rises, since full load fell more.

The hold at FF of the top fell from +16.3 to +8.7 ps, within 1.7 ps of the +7 ps guard: the stage let every
load fall to 10 ps on its estimate, and the worst path, the scan link from
``u_xbar.bank[3].u_bank.fill_id[4][2]`` on the bank array's branch of the trunk to
``u_insert.clean_state_q[1]`` on its free branch, which keeps three of its four hold buffers, read 10.1 ps in
the stage before routing and 8.8 ps on the routed layout.
