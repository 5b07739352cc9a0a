run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_state,note
channel_cts_1,clu_channel,09_cts,2.9,0.0,-63.7,,,3963.3,6ee3662 + clock tree stage,tree before repair; core_clk 224.6 to 238.7 ps and 14.1 ps skew at SS; port_clk 129.2 to 130.7 ps
channel_cts_repair_1,clu_channel,10_cts_repair,10.0,0.0,-10.9,,,4101,6ee3662 + post-tree repair,hold repair held to the 10 ps setup margin; 23 grant endpoints miss hold at FF; 1559 hold buffers
channel_cts_repair_2,clu_channel,10_cts_repair,2.1,0.0,-3.3,,,4101,6ee3662 + post-tree repair,hold repair may spend setup slack down to 0; 29 grant endpoints miss hold at FF by up to 3.3 ps
channel_route_1,clu_channel,final,3.9,0.0,-2.4,0,0,4142,6ee3662 + route stages,extracted; no overflow at global route; router and antenna clean; 29 grant endpoints miss hold at FF
top_place_1,clu_top,08_detail_place,-8.4,-170.1,,,,5536.6,6ee3662 + die 430 x 196 (plan),trial; utilization 56.0 %; core_rst_n bound -44.4 ps
top_place_2,clu_top,08_detail_place,-83.5,-23598.9,,,,5552.8,6ee3662 + die 442 x 201,utilization 53.1 %; bank 3 fill compare behind load_slew chains
top_place_3,clu_top,08_detail_place,35.1,0.0,,,,5531.2,6ee3662 + die 442 x 201 + gates fixed,utilization 53.1 %; core_rst_n bound +15.0 ps
top_place_4,clu_top,08_detail_place,2.3,0.0,,,,5527.6,6ee3662 + die 442 x 201 + gates fixed + routed partition views,utilization 53.1 %; core_rst_n bound +73.1 ps
top_route_1,clu_top,final,11.5,0.0,10.0,0,0,6669,6ee3662 + trunk (partition latency 210 ps; tree skew 30 ps),global-route timing; flat core_clk skew 105.2 ps derated: FAIL
top_route_2,clu_top,final,13.4,0.0,10.0,0,0,,6ee3662 + trunk (partition latency 232 ps; tree skew 20 ps),global-route timing; flat core_clk skew 88.0 ps; trunk rule written as taper
top_route_3,clu_top,final,33.3,0.0,10.0,0,0,6669,6ee3662 + trunk rule 160 nm on M6 and M7,global-route timing; flat core_clk 404.5 ps insertion and 83.0 ps skew derated
top_route_4,clu_top,final,,,,0,0,,6ee3662 + trunk balanced on global routes,flat core_clk 403.6 ps insertion and 80.3 ps skew derated
top_route_5,clu_top,final,27.9,0.0,8.4,0,0,6624,6ee3662 + pad cell chosen per step,flat SS/FF; core_clk 412.3 ps and 74.4 ps derated; core_rst_n bound -29.0 ps (8 endpoints in u_chan3)
channel_signoff_1,clu_channel,signoff,-2.6,-15.2,5.4,0,0,4115.5,6ee3662 + route stages,sign-off FAIL; layout items: port_buffers (28 inputs) and setup func SS on bkq_grant; DRC LVS routing clocks pass
channel_route_2,clu_channel,final,12.7,0.0,-2.4,0,0,4117,6ee3662 + route stages + port buffers,input port buffers before the tree; hold repair keeps 7 ps of setup; flow figures on extracted wires
channel_signoff_2_quick,clu_channel,signoff,21.8,0.0,1.4,,,4117,6ee3662 + route stages + port buffers,slack electrical and clocks pass (--only); worst hold is the grant input
channel_signoff_2,clu_channel,signoff,21.8,0.0,1.4,0,0,4090.2,9ee809a + port buffers + layout hooks,sign-off FAIL on bench coverage mutants gatesim (reset_fab test) equiv rtl structure crossings; every layout check passes; core_clk mean arrival 214.8 ps SS
channel_route_3,clu_channel,final,8.2,0.0,2.7,0,0,4153,287b946 + zero-margin hold pass,netlist with the kit-cell reset bypass; second hold pass to 0 ps after the 10 ps pass; 1812 hold buffers
channel_signoff_3,clu_channel,signoff,5.9,0.0,5.8,0,0,4126.5,287b946 + zero-margin hold pass,sign-off FAIL only on bench coverage mutants gatesim (reset_fab test); 22 checks pass; core_clk mean arrival 207.5 ps SS
top_place_5,clu_top,08_detail_place,39.3,0.0,,,,5526.5,6ee3662 + rebuilt reset bypass netlist + top flow of this round,utilization 53.1 %
top_route_6,clu_top,final,71.0,0.0,9.3,0,1,,6ee3662 + rebuilt netlists + port buffers,top alone extracted; req hold +11.6 ps at FF; Rect Only marker on trunk stub to u_chan0; core_clk skew 86.0 ps derated
top_route_7,clu_top,final,50.2,0.0,8.8,0,0,6716,6ee3662 + rebuilt netlists + port buffers + plain trunk stubs,flat SS/FF both modes pass; core_clk 407.9 ps insertion and 83.4 ps skew derated; fab 181.1/32.2; port 130.9/24.2
top_signoff_1,clu_top,signoff,60.4,0.0,9.1,0,0,6508.2,6ee3662 + rebuilt netlists + port buffers + plain trunk stubs,sign-off slack/clocks/placement/macros/grid/routing pass; electrical fails on 20 ports meeting unbuffered partition pins
top_route_8,clu_top,final,58.0,0.0,8.2,0,0,6770,a9cff7a + port band,flat SS/FF both modes pass; 280 north ports buffered in 4 rows above the partitions (y 124.704); core_clk 392.0 ps insertion and 79.3 ps skew derated; floorplan check passes
channel_signoff_4,clu_channel,signoff,5.9,0.0,5.8,0,0,4126.5,287b946 + bench reset rule + bump-fed IR,SIGNOFF PASS: 27 checks pass; power 7.85 mW; IR fed at the top's vias
top_signoff_2,clu_top,signoff,70.7,0.0,8.0,0,,6563.8,a9cff7a + port band,layout sign-off (placement macros grid routing slack clocks electrical sdc constrained exceptions) all pass; port_buffers passes; drc lvs ir not run
top_signoff_full_1,clu_top,signoff,60.4,0.0,9.1,0,0,6508.2,649a39b,whole run FAIL: bench coverage mutants gatesim (AHB first access after fab reset) electrical (20 port buffers) levels record; drc lvs slack clocks routing pass
channel_signoff_5,clu_channel,signoff,5.9,0.0,5.8,0,0,4126.5,ea8190f,SIGNOFF PASS: 27 checks pass; IR fed at the final top's vias
top_signoff_3,clu_top,signoff,70.7,0.0,8.0,0,0,6563.8,ea8190f,whole run: 27 pass; ir fails (4.09% VDD 4.75% VSS bump-fed; pending); levels failed on run order and passes alone; figures recorded
channel_route_4,clu_channel,final,13.8,0.0,-3.4,0,0,,02ab728,FIFO entries behind write-enable gates; flow figures at FF hold -3.4 ps on 10 endpoints; sign-off reads hold +0.1 ps
channel_signoff_6,clu_channel,signoff,,,,0,,,02ab728,sign-off FAIL: GDS rewritten by the top's build while the run read it (drc lvs); FIFO entries unlisted in crossings; record
channel_signoff_7,clu_channel,signoff,21.2,0.0,0.1,0,0,,0de1c3f + crossing names,sign-off FAIL only on mutants (25 of 30; two set aside once test_mode is held) and record; every layout check passes
top_route_9,clu_top,final,32.3,0.0,9.7,0,0,,02ab728,23 local gates hung and padded; partition pins aimed 222 ps below the leaves; flat core_clk skew 127.7 ps derated: FAIL
top_route_10,clu_top,final,36.1,0.0,8.3,0,0,,0de1c3f,partition pins aimed 194 ps below the leaves; flat core_clk 413.3 ps insertion and 94.7 ps skew derated
top_route_11,clu_top,final,66.1,0.0,8.8,0,0,,d8cd4f2,M8 and M9 2 um at 6 um and SRAM grid; flat core_clk 428.2 ps and 88.4 ps skew derated; sign-off IR 0.93% VDD 0.98% VSS
idle_power_2,all,final,,,,,,,d8cd4f2,idle 7.86 mW of 52.29 mW full load at SS: 15.04% (limit 18%)
channel_signoff_8,clu_channel,signoff,21.2,0.0,0.1,0,0,,88942f9 (clean checkout),SIGNOFF PASS: 26 checks pass; worst hold the bkq_grant input at FF; mutants 30 of 30 and 19 of 20
make_signoff_1,all,signoff,73.0,0.0,5.3,0,0,,88942f9 (clean checkout),6 of 10 steps pass: top failed only record (cell area); scan-shift four-state hit-latency failed on faults of their own; mended in 497f29c
top_signoff_5,clu_top,signoff,73.0,0.0,5.3,0,0,6762.8,a87bebc (layout of 88942f9),SIGNOFF PASS: 30 checks pass; IR 0.93% VDD 0.98% VSS; mutants 30 of 30 and 18 of 20
channel_signoff_9,clu_channel,signoff,21.2,0.0,0.1,0,0,4084,a87bebc (layout of 88942f9),SIGNOFF PASS: 27 checks pass with lock; run ahead of the top's
make_signoff_2,all,signoff,73.0,0.0,5.3,0,0,,bbcf75f (clean checkout),make signoff 10 of 10 steps pass: both levels SIGNOFF PASS and every own check; 78 minutes
channel_route_5,clu_channel,final,13.2,0.0,9.1,,0,4107,aed640e (minimum input budgets),flow's own figures at SS setup and FF hold; 1726 hold buffers; core_rst_n port buffer kept
channel_signoff_10,clu_channel,signoff,17.3,0.0,8.9,0,0,4075.2,minimum input budgets before the port-buffer fix,SIGNOFF FAIL: electrical (core_rst_n port buffer removed by setup repair)
channel_signoff_11,clu_channel,signoff,17.0,0.0,8.9,0,0,4080.3,aed640e,SIGNOFF PASS: 28 checks with the outline goal; IR 0.21%
channel_hold_budget_1,all,final,46.8,0.0,7.7,,0,,aed640e,flat timing core_clk; clock report 430.9 ps insertion and 95.6 ps skew; earliest boundary arrivals at least 8 ps over the minimums
top_route_12,clu_top,final,58.2,0.0,8.8,,0,47794,aed640e (rebuilt on the new partition views),flow's own figures; placement unchanged and the tree onward rebuilt
power_reconcile_1,clu_top,signoff,,,,,,,88942f9,power rise of top_signoff_5 explained: partitions at 0 mW in top_signoff_3; like for like 133.1 to 128.2 mW
handoff_timing_1,clu_top,views,86.9,0.0,8.8,,,,88942f9 (c8c2135 with changes),top timed from the hand-off alone; sign-off read +73.0 and +5.3; difference in the flow's SPEF
top_signoff_6,clu_top,signoff,69.1,0.0,8.5,0,0,6723.4,aed640e,SIGNOFF PASS: 30 checks with the outline goal; IR 0.99%; mutants 100% and 90%
channel_cts_repair,clu_channel,record,,,,,,,6ee3662,record of rows channel_cts_repair_1 and channel_cts_repair_2
top_floorplan_1,clu_top,record,,,,,,,6ee3662,record of rows top_place_1 to top_place_4; die 442 x 201 um at 53.1 % utilization
top_trunk_1,clu_top,record,,,,,,,6ee3662,record of rows top_route_1 to top_route_5; trunk built on the partition's routed views
top_port_band,clu_top,record,,,,,,,a9cff7a,record of row top_route_8; 631 port buffers with 272 in the north band
top_trunk_2,clu_top,record,,,,,,,d8cd4f2,record of rows top_route_9 to top_route_11; core_clk 428.2 ps and 88.4 ps skew derated
idle_power_1,all,final,,,,,,,a28d302 (before the write-enable gates),idle 11.73 mW of 55.06 mW full load at SS on the routed netlists: 21.30% (limit 18%); placed 19.57%
ir_drop_1,all,final,,,,,,,a28d302,bump-fed estimate: partition 0.40% / 0.43% and top 2.90% / 3.69% VDD / VSS routed (limits 1% / 2%)
ir_drop_2,clu_top,final,66.1,0.0,8.8,0,0,,d8cd4f2,M8 and M9 2 um at 6 um and SRAM grid; sign-off IR alone 0.93% VDD 0.98% VSS (was 4.09% / 4.75%)
channel_hold_cells_1,clu_channel,11_global_route,10.0,0.0,7.0,0,,4097,aed640e + scratch repair stages,hold margin 4 ps inside and 10 ps at the ports: 1571 hold cells against 1726 (not adopted); with HB delay cells at 10 ps: 1671 cells and 4075 um2 and setup +14.3 ps
make_signoff_3,all,signoff,56.3,0.0,7.3,0,0,6738.3,04b4b97 (clean checkout),make signoff 10 of 10 steps pass; new top placement from the stage-stamp fix; core_clk 426.7 ps and 91.2 ps skew; idle 15.24%
channel_release_1,clu_channel,signoff,17.0,0.0,8.9,0,0,4080.3,5ef073f and ce31fa3 (layout of aed640e),signoff run --release twice: SIGNOFF PASS 28 checks with lock; mutants 29 of 30 and 19 of 20
top_release_1,clu_top,signoff,56.3,0.0,7.3,0,0,6738.3,ce31fa3 (layout of 04b4b97),signoff run --release: SIGNOFF PASS 30 checks with lock and levels; IR 0.97% VDD 1.28% VSS
handoff_timing_2,clu_top,views,39.6,0.0,9.1,,,,04b4b97 layout,top timed from the hand-off alone after the unconnected-pin fix; sign-off +56.3 and +7.3; flow SPEF puts core_clk 25 ps later
make_signoff_4,all,signoff,56.3,0.0,7.3,0,0,6738.3,ffae533 (clean checkout),release 1.0: make signoff 12 of 12 steps pass with the hand-off timing; same DEFs and figures as make_signoff_3
handoff_timing_3,clu_top,views,56.3,0.0,7.3,,,,ffae533 layout + hand-off extraction,top timed from the hand-off alone on parasitics extracted as sign-off extracts them; equal to sign-off +56.3 and +7.3 ps
eco_bench_1,all,bench,,,,,,,release 1.1 patch on 1.0 and 1.1 RTL,bench of the patch: 12 of 12 runs and the 4 reset parts fail on 1.0 RTL and pass on 1.1; failing lines in the record
eco_layout_1,all,final,37.9,0.0,9.1,0,0,,release 1.1 ECO on ffae533 layout,ECO stage in six rounds: cones imported; port buffers; scan bypass; b_in_err_q; registers keep their sites (fab skew 80.5 to 45.3 ps); setup repair of changed nets (fab_rst_n recovery -30 to +124.7 ps; hold buffers 96 to 37)
channel_eco_signoff_1,clu_channel,signoff,16.9,0.0,8.9,0,0,4082.2,3e5eda4 working build of the ECO,signoff run --record on the ECO partition: SIGNOFF PASS 28; first run failed electrical:port_buffers (cone before port buffers)
top_eco_signoff_1,clu_top,signoff,50.0,0.0,7.3,0,0,6744.9,3e5eda4 working build of the ECO,signoff run --record on the ECO top: 29 passed; sdc failed on fab_rst_n budget missing in the configuration; fixed
make_signoff_5,all,signoff,50.0,0.0,7.3,0,0,6744.9,ea4de8f (clean checkout),release 1.1: make signoff 27 of 27 steps in 99 min; 1.0 levels PASS 28 and 30; ECO levels --release PASS 29 and 31; same DEFs as the working build
lp_swap_1,clu_channel,final,15.8,0.0,7.9,,,4082.2,release 1.2 swap round 3,23258 cells swapped incl. registers; sign-off setup below release 1.1's 16.9 ps by a moved port reference
lp_swap_1,clu_channel,final,16.9,0.0,8.6,,,4082.2,release 1.2 swap round 5,18184 cells swapped; registers and reset assertion paths kept; leakage 0.0210 mW at TT
lp_swap_1,clu_top,final,18.9,0.0,8.6,,,6745,release 1.2 swap round 5,44557 cells swapped on the router's extraction alone; setup under the 20 ps guard
lp_signoff_1,clu_channel,final,16.9,0.0,8.6,0,0,4082.2,release 1.2 working build,SIGNOFF PASS 28; 18183 cells swapped; leakage 0.0210 mW at TT (-53.8%)
lp_signoff_1,clu_top,final,26.9,0.0,8.6,0,0,6745,release 1.2 working build,SIGNOFF PASS 30; 44523 cells swapped; leakage 1.587 mW at TT with the SRAMs' 1.547; flat +25.3/+8.8 ps; idle 11.98% SS 9.82% TT
make_signoff_6,all,signoff,26.9,0.0,8.6,0,0,6744.9,85cd70b (clean checkout),release 1.2: make signoff 22 of 22 steps in 65 min; both swapped levels --release PASS 29 and 31; 1.0 and 1.1 DEF and GDS equal their digests; same DEFs and GDS as the working build
grade_trial_1,clu_channel,08_detail_place,41.7,0.0,,,,3898.4,5dce4cd,1.25 GHz grade trial: 88 sizing / 10 placement / 2 logic depth of the worst 100; routed +3.2 ps
grade_trial_1,clu_top,08_detail_place,-154.7,,,,,,5dce4cd,1.25 GHz grade trial: 97 sizing (one net of bank 0) / 3 placement (scan chain ends); routed -55.2 ps on the chain ends only
grade_closure_1,clu_channel,final,18.2,0.0,11.9,0,0,4142.6,round 8 working build,sign-off slack; reset trees; port registers SLVT; swap and ECO
grade_closure_1,clu_top,final,21.7,0.0,12.5,0,0,,round 10 working build (4da7652),sign-off slack; flow's own extraction reads +9.8 ps on bank 2's tag SRAM read path
grade_signoff_1,clu_channel,final,14.0,0.0,12.3,0,0,4053.2,c808003 working build,SIGNOFF PASS 27 (--record) and 28 (--release); scan multiplexers and leaf order; 73 scan-link hold buffers
grade_signoff_1,clu_top,final,21.6,0.0,16.0,0,0,6603.3,c808003 working build,SIGNOFF PASS 30 (--record) and 31 (--release); flat +17.4/+13.2; skew 93.1 ps; reset 0.374/0.527/0.515 ns; idle 11.31% SS 9.84% TT
grade_closure_1,clu_channel,final,24.3,0.0,12.4,0,0,,round 12 working build,request registers behind a later clock: sign-off slack; top clock report 101.8 ps over the 100 ps limit; taken out
grade_closure_1,clu_channel,final,22.3,0.0,12.7,0,0,4048.6,round 13 working build,grant round trip split 120 / 170 ps: sign-off slack; top +21.7 / +16.5 but clock report 100.2 ps (partition 2's pin 14 ps early)
grade_closure_1,clu_top,final,21.0,0.0,12.8,0,0,,round 14 working build,partition pins padded alike: skew 87.7 ps; flat timing core_clk setup / hold; grant earliest 72.2 ps against 70
grade_signoff_2,clu_channel,final,22.3,0.0,12.7,0,0,4048.6,cb4b1d7 working build,SIGNOFF PASS 27 (--record); grant min input 55 ps; 72 scan-link hold buffers of 548
grade_signoff_2,clu_top,final,21.7,0.0,16.3,0,0,6587.5,cb4b1d7 working build,SIGNOFF PASS 30 (--record); flat +21.0/+12.8; skew 87.7 ps; reset 0.371/0.519/0.514 ns; idle 11.27% SS 9.65% TT
make_signoff_7,all,signoff,21.7,0.0,12.7,0,0,6587.5,87cf984 (clean checkout),release 1.3: make signoff 24 of 24 steps in 55 min; both grade levels --release PASS 28 and 31; 1.0 to 1.2 DEF and GDS equal their digests; same DEFs and GDS as the working build
ar_recovery_1,clu_channel,15_recover,19.8,0.0,9.8,0,0,4021.4,acf8e5a working build,round 5: 211 of 548 hold buffers removed (input side tried against own minimum input delays); 328 cells one drive smaller; stage's routed timing on both extractions
ar_recovery_1,clu_top,15_recover,19.2,0.0,8.8,0,0,6043.0,acf8e5a working build,round 5: 5648 of 10557 hold buffers removed (4954 of 5065 on scan links); 4180 cells one drive smaller; 18476 nets rerouted; estimate 19.3 ps setup before routing
ar_signoff_1,clu_channel,final,22.9,0.0,10.1,0,0,4022.1,acf8e5a working build,SIGNOFF PASS 28 (--record); goals 7 of 7; leakage 0.01308 mW against 0.01322
ar_signoff_1,clu_top,final,21.1,0.0,8.7,0,0,6044.9,acf8e5a working build,SIGNOFF PASS 30 (--record); 46147 cells; flat +19.2/+10.8; skew 86.5 ps; leakage whole block -3.6% SS
make_signoff_8,all,signoff,21.1,0.0,8.7,0,0,6044.9,75a071f (clean checkout),release 1.4: make signoff 28 of 28 steps in 62 min; both 1.4 levels --release PASS 29 and 31; 1.0 to 1.3 DEF and GDS equal their digests; same DEFs and GDS as the working build
ci_14,all,ci,,,,,,,2a20484 (clean clone),make ci 29 of 29 steps in 10.6 min with an empty HOME and CI_JOBS=8; the 1.4 configurations' lock and design checks and same-bench step pass
respin_1,clu_top,14_vt_swap,19.0,0.0,,,,,d7dc643 working build (run 1 RTL),first netlist: res1_err +19.2 ps after routing (reference register 11.2 ps earlier than release 1.3's); swap stopped at round 21 with no cell left to raise; not kept
respin_1,clu_channel,15_recover,19.8,0.0,9.8,0,0,4021.4,d7dc643 working build,partition of release 1.5: grade run and recovery give release 1.3's and 1.4's partition DEF and GDS byte for byte
respin_1,clu_top,15_recover,20.9,0.0,9.1,0,0,6289.7,2c94cf6 working build,run 2: 5899 hold buffers removed and 3755 cells resized; flat ECO 117 cells raised; flat timing -7.7 to +18.4 ps at SS; own checks pass
respin_signoff_1,clu_channel,final,22.9,0.0,10.1,0,0,4022.1,2c94cf6 working build,SIGNOFF PASS 29 (--release); frozen against the grade run's partition; goals as release 1.4's; equal to release 1.4's partition
respin_signoff_1,clu_top,final,24.0,0.0,9.1,0,0,6291.6,2c94cf6 working build,--record: 27 passed and power / ir / levels without the partition's report; those three pass with --only; 48276 cells; flat +18.4/+9.7; skew 89.6 ps
ci_15,all,ci,,,,,,,e7a88b7 (clean clone),make ci 48 of 48 steps in 21.0 min with an empty HOME and CI_JOBS=8 beside a top sign-off run; release 1.5 judged in its own make run beside release 1.0
make_signoff_9,all,signoff,,,,,,,9188911 (clean checkout),release 1.5: stopped in the flat-timing ECO: the kit's SLVT and RVT SS libraries were not unpacked in a clean build
make_signoff_10,all,signoff,24.0,0.0,9.1,0,0,6291.6,e7a88b7 (clean checkout),release 1.5: make signoff 26 of 26 steps in 101 min; both 1.5 levels --release PASS 29 and 31; 1.3 and 1.4 DEF and GDS equal their digests; same DEFs and GDS as the working build
ci_16,all,ci,,,,,,,e0db9b0 (clean clone),make ci 48 of 48 steps in 18.6 min with an empty HOME and CI_JOBS=8 on an otherwise idle machine
depth_1,all,rtl,,,,,,,9e31c96 working build,release 1.6: depth_fill passes at 37 and 48 and fails on release 1.5's RTL at 48; netlists equal release 1.5's byte for byte; routed partition and top proved equal to the new RTL in 7 s each; the routed top against the RTL at 48 not equivalent
ci_17,all,ci,,,,,,,caddceb (clean clone),make ci 50 of 50 steps in 22.6 min with an empty HOME and CI_JOBS=6 beside a partition sign-off run; release 1.6 judged in its own make run beside release 1.0
depth_signoff_1,clu_channel,final,22.9,0.0,10.1,0,0,4022.1,caddceb working build,--record: SIGNOFF PASS 28 in 24 min; release 1.5's partition with release 1.6's RTL and netlist; figures equal release 1.5's
depth_signoff_1,clu_top,final,24.0,0.0,9.1,0,0,6291.6,caddceb working build,--record: SIGNOFF PASS 30 in 42 min; release 1.5's top with release 1.6's RTL and netlist; figures equal release 1.5's; mutant survivor 13 (set_channel constant) as in release 1.5
ci_18,all,ci,,,,,,,2988f07 (clean clone),make ci 50 of 50 steps in 20.0 min with an empty HOME and CI_JOBS=6 beside a make signoff run; release 1.6 judged in its own make run beside release 1.0; bench with the stray-beat case on every channel
make_signoff_11,all,signoff,24.0,0.0,9.1,0,0,6291.6,0a36c24 (clean checkout),release 1.6: make signoff 33 of 33 steps in 118 min; both 1.6 levels --release PASS 29 and 31; 1.3 to 1.5 DEF and GDS equal their digests; release 1.6's layout is release 1.5's
ci_19,all,ci,,,,,,,caee418 (clean clone),make ci 50 of 50 steps in 16.2 min with an empty HOME and CI_JOBS=8 on an otherwise idle machine; release 1.6 judged in its own make run beside release 1.0
miss_rate_1,clu_top,rtl,,,,,,,release 1.6 RTL at 37 and 48,miss bandwidth: at 48 four channels reach 90.4 to 93.2% of MISS_DEPTH / latency with the R path at 0.78 to 0.79 beats a fab cycle and rready low in 20 to 21% of cycles; at 37 96.6 to 100.3%; drain 0.75 to 0.76 (four channels) and 0.54 to 0.57 (one)
ci_20,all,ci,,,,,,,416ac75 (clean clone),make ci 50 of 50 steps in 20.8 min with an empty HOME and CI_JOBS=8 on an otherwise idle machine; the measurement target outside CI
ci_21,all,ci,,,,,,,c8f96b0 (clean clone),make ci 50 of 50 steps in 19.0 min with an empty HOME and CI_JOBS=8 on an otherwise idle machine; the partition's views 275 s (319 in ci_20)
