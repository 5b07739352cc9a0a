=============
Design review
=============

The plan was read for faults before design work, and every read worked concrete cases through it. All reads
were made inside the project. R1 to R14 are from a first read of the architecture and S1 to S5 from a second
read of the plan. N1 to N7 were found while writing the specification and running the protocol models, and N8
to N10 in the bench and idle-power work after them. E1 and E2 are from a read of the release 1.1 change to the
ports' reset behaviour, made with the interface specification and the change alone, and E3 is a test weakness
that the same change left. G1 to G11 are from a read of the 1.25 GHz grade's plan (specification, 1.25 GHz
grade) with the interface specification, the integration notes and the grade's constraints, against release
1.1's sign-off and flat-timing reports, in ordinary operation, at limits, at mode changes and against the
budgets. A1 to A10 are from a read of the release 1.4 plan (specification, Area and power recovery) with the
stage's scripts, against release 1.3's sign-off and census reports, and A11 from the stage's fifth round. F1
to F3 are faults of release 1.1's RTL that reached release 1.4, mended in release 1.5, F4 is from release
1.5's own checks, and F5 is a fault of release 1.5's RTL at depths above the built one, mended in release
1.6. Test names are testbench runs (``test=NAME``); model runs are targets of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - The insert engine is gated with ``ins_cmd_ready`` frozen high. A command transfers at edge t, but the gate
       first passes an edge at t+1 or t+2, so the command register never loads and no done comes
     - high
     - ``ins_cmd_ready`` is driven on the free branch and is high only after the gate has passed an edge since
       opening
     - ``test=gating``: a command in the first cycle after the engine gates, and at every offset around gate
       close and open
   * - R2
     - A channel gated when a MOVE starts keeps the old ``mv_`` value. A lookup of the moved key wakes it, misses
       both buckets, compares against the stale key and reports a miss
     - high
     - ``mv_`` inputs registered on the partition's free branch; ``mv_key`` unchanged for all of ``mv_active``
     - ``test=gating``: a MOVE while the channel is gated, then a lookup of that key on wake
   * - R3
     - A lookup allocated after the MOVE starts hits the stale cached destination and misses the source, because
       the host served its read after the later source clear. The miss is decided after ``mv_active`` fell
     - high
     - mark in any cycle of ``mv_active`` from allocation on, keep it, retry after the move's done
     - ``test=insert`` with writes passing reads; ``messages_no_marking``
   * - R4
     - Both Gray pointers of a request FIFO are at 13. ``port_rst_n1`` sets the write pointer to 0, the core side
       sees a non-empty FIFO and reads 19 old IDs, giving 19 results that no request asked for
     - high
     - every asynchronous FIFO takes both resets, clears both pointers and drops unread entries; the write side
       stays not ready until the read side confirms
     - ``test=reset_port`` and ``test=reset_all``: each reset alone mid-traffic and in each cycle of a crossing,
       checking that no result lacks a request
   * - R5
     - Fetch {ch0, entry 0, A} for bucket X is outstanding at a core reset. After the tag clear entry 0 fetches Y
       with the same ARID, and the late X beat installs as Y, giving a wrong handle
     - high
     - the fab side counts outstanding reads and writes, drops their beats after a core reset, and holds fetches,
       insert writes and FIFO reads until the count is zero
     - ``test=reset_core`` with the host answering late; ``messages_no_core_drain``
   * - R6
     - A DELETE is in flight at a fab reset. Ending it without an invalidate leaves the deleted key hitting in the
       cache, and fill entries with dead ARIDs fill the table and keep the bank array from gating
     - high
     - the core frees every fill entry and invalidates the pending-write buckets, then ends lookups and commands
       with errors
     - ``test=reset_fab`` in each phase of a DELETE and of a fetch, then lookups, then ``test=idle``
   * - R7
     - Sinks at 480 and 540 ps nominal become 456 and 567 ps under the 5% derate, 108 ps of skew against 100
     - high
     - trunk of 170 ps to the partition pins and every sink at 390 to 430 ps nominal: 82 ps derated skew, 452 ps
       insertion
     - per-region clock table from the routed database, derated
   * - R8
     - The R beat carries only its ID, so a fill entry of ARID and set cannot write the tag, and duplicate checks
       and kills can match only on the set
     - medium
     - fill entry holds ``{ARID, set, tag}``; duplicates and kills match on ``{set, tag}``
     - ``test=miss``: two misses to different buckets of one set, and an insert write to one of them
   * - R9
     - 65 ps allowed for clock-to-output and setup, but SDFHx1 at SS takes about 109 ps and the data derate adds
       about 35 ps
     - medium
     - about 700 ps of logic and wire within a region and 620 ps between regions
     - placed timing at SS with scan flops, derate and uncertainty
   * - R10
     - Every SRAM input needs 50 ps of hold at every corner and a register beside the pins gives about 42 ps at FF
     - medium
     - one or two hold buffers on each of the 1,272 inputs, about 2,000 cells, counted in the top's 18,000 and
       placed in the bank column
     - sign-off hold at FF; cell count after synthesis and after routing
   * - R11
     - Two misses in one empty set both pick way 0 at miss time; the second install evicts the first while way 1
       is empty
     - low
     - the way is chosen in the install's own read-modify-write
     - ``test=miss``: back-to-back misses in one set, then hits on both
   * - R12
     - The gate-enable slack was given as 570 ps; the 230 ps offset, derate, uncertainty, clock-to-output and ICG
       setup leave about 460 ps
     - low
     - figure corrected; bank-array and insert-engine gates at the same offset, enable registers beside the gates
     - clock-gating checks in placed timing at SS
   * - R13
     - Hit latency was written as cycle 10 in the table and 11 cycles in the text
     - low
     - counted in edges from the FIFO read register to the result register: 10 for a hit in bucket A and 11
       for a hit found only in bucket B, against 12
     - hit-latency check in ``test=miss`` (``make hit-latency``), on hits in bucket A
   * - R14
     - An AHB access during a core reset can only be held with HREADYOUT low for the whole reset, stalling the host
       bus
     - low
     - ERROR response while the core domain is in reset
     - ``test=ahb`` and ``test=reset_core``: read and write during the reset and in the first cycle after it
   * - S1
     - A lookup misses during the fab-reset cleanup and records a fill entry, then is ended by the abort without a
       fetch. After the cleanup its entry fetches another bucket with the same ARID, and that beat installs under
       the old tag
     - high
     - already in the plan: ``fill_block`` from the start of the cleanup until the bank pipeline has drained, 32
       cycles after the fab reset ends
     - ``test=reset_fab``; ``messages_no_fill_block``, ``pipeline_no_fill_block``
   * - S2
     - After a core reset the seeds are zero. Lookups run before software rewrites them, hash every ID to bucket 0
       and report live connections as missing
     - high
     - already in the plan: a core reset clears LOOKUP_EN, and ``reqN_ready`` stays low until software sets it
       after writing the seeds
     - ``test=reset_core``; ``messages_no_lookup_gate``
   * - S3
     - A MOVE's destination write gets BRESP SLVERR, the engine still clears the source, and the key is gone
       from the table
     - high
     - already in the plan: a write error invalidates its bucket, skips the command's remaining writes and reports
       done with error
     - ``test=errors``; ``messages_no_skip_on_error``
   * - S4
     - A fab reset forgets the outstanding AXI transactions, but the host keeps them. A late beat then carries an
       ARID that a new lookup uses, and answers it with another bucket
     - high
     - already in the plan: ``fab_rst_n`` also resets the host's AXI port (integration rule), and the bench's
       host model is reset with it
     - ``test=reset_fab``; ``messages_no_host_port_reset``
   * - S5
     - One side of a FIFO clears its pointer on its reset while the other side still reads or writes, so the
       other side replays old entries
     - high
     - already in the plan: the clear handshake, each side holding its pointer until the other side confirms stop
     - ``test=reset_port``, ``test=reset_all``, each cycle of a crossing
   * - N1
     - A host beat granted just before the fab-reset abort reaches the channel after the abort has ended its
       bucket and the entry may have been freed, so it could give a second result or disturb a reused entry
     - medium
     - the channel drops a response for a bucket that waits for none, and holds an entry whose fetch was
       waiting or taken at the abort until ``host_abort`` falls
     - ``test=reset_fab``: fab reset at each offset after the R handshake; ``messages_no_stray_drop``,
       ``pipeline_no_stray_drop``
   * - N2
     - A lookup's first try misses during MOVE K A to B. While its retry's reads are in flight, MOVE K B to A
       runs and the host lets its writes pass them. With one retry per entry the lookup reports a miss, though K
       was always in the table
     - high
     - no retry counter: each mark gives one retry, and a retried entry is marked again by the next move of its
       key
     - ``test=insert``: two moves of one key back to back with delayed reads; ``messages_single_retry``
   * - N3
     - ``fill_block`` falls and a miss is recorded, but the channel still sees ``host_abort`` two cycles later,
       ends that bucket with ERROR and fetches nothing. The live fill entry's ARID is reused for another bucket
       and two entries share it
     - medium
     - ``fill_block`` and ``host_abort`` fall in the same cycle and the channels see ``host_abort`` at most one
       register later
     - ``test=reset_fab``: misses reaching the banks in each cycle around the end of the cleanup;
       ``pipeline_late_abort``; an assertion that no two live fill entries share an ARID
   * - N4
     - A command offered during the fab-reset cleanup has no defined outcome
     - low
     - ``ins_cmd_ready`` is low during the cleanup; a command already taken ends with done error
     - ``test=reset_fab`` with ``ins_cmd_valid`` held across the reset
   * - N5
     - An AHB access has crossed to the core when the core reset asserts; the reset clears the acknowledge and
       the access waits for ever with HREADYOUT low
     - medium
     - an access in flight when the core reset is seen ends with ERROR, and the handshake takes both resets
     - ``test=reset_core`` and ``test=ahb``: accesses at each offset before the reset, then one after it
   * - N6
     - A write answered with an error may or may not have reached memory, so after a failed MOVE the key may be in
       both slots
     - low
     - none in hardware: the interface specification makes every slot of a failed command unknown until the
       connection manager rewrites it; the cache is safe because the bucket is invalidated
     - ``test=errors``: destination write failing with and without the write landing
   * - N7
     - Seed rows written while lookups hash give buckets from a mix of old and new rows, and present keys are
       reported missing
     - low
     - none in hardware: seeds are changed only with LOOKUP_EN = 0 and no lookup in flight, as the interface
       specification states
     - ``test=ahb``: seed rewrite with LOOKUP_EN = 0, then lookups
   * - N8
     - The host's AHB master starts an address phase on the first ``fab_clk`` edge after ``fab_rst_n`` rises.
       The AHB front end is still held by its reset synchronizer for two edges, answers OKAY and drops the
       transfer: a write is lost and a read returns old data
     - high
     - release 1.1: ``fab_rst_n`` is released synchronously to ``fab_clk`` and timed so (recovery and removal),
       the front end's state is released by the pin itself and holds the access with wait states until the
       handshake behind it is out of reset. In release 1.0 the host needed a synchronizer of its own
     - ``test=reset_fab``, ``test=reset_all`` and ``test=random``: an AHB read and write on the first edge after
       every fab reset, released 0.10, 0.25 and 0.45 ns after an edge; they fail on the release 1.0 RTL (run
       ``eco_bench_1``)
   * - N9
     - A request offered at the first ``port_clkN`` edge after ``port_rst_nN`` falls is taken, because
       ``reqN_ready`` comes from a register and falls only at that edge, and it is then dropped with the port's
       other unread requests. The same holds for ``core_rst_n`` and ``ins_cmd_ready``, and for the AXI master's
       valids in a fab reset
     - low
     - release 1.1: the ready and valid registers are cleared asynchronously by the reset's assertion (the port
       ready by either reset, through a new synchronizer of ``core_rst_n`` in ``port_clk``), so they stay
       register outputs. ``axi_bready`` and ``axi_rready`` are gated by the synchronized fab reset
     - ``test=reset_port``, ``test=reset_core``, ``test=reset_fab``, ``test=reset_all``: a transfer offered at the
       first edge after each reset falls, at 10%, 50% and 90% of the period; they fail on the release 1.0 RTL
       (run ``eco_bench_1``)
   * - N10
     - The asynchronous FIFOs' entries and the AXI master's data registers load through enable multiplexers on
       free-running clocks, so an idle chip clocks about 2,200 flops of the top and 256 in each partition every
       cycle, and standard-cell idle power came to 21.3% of full load against 18%
     - medium
     - every FIFO entry has a write-enable clock gate of its own (the one-bit B FIFO aside), and the host-beat,
       read-address and R-capture registers load on gated clocks; the top hangs these local gates high in
       their branches and pads them to the leaves. Idle power was 15.04% after the change (run ``idle_power_2``) and is
       15.24% on the release layout, commit ``04b4b97`` (run ``make_signoff_3``)
     - ``test=idle`` and ``test=workload`` on the routed netlists (``make idle-power``); bench and mutants on
       the FIFOs' contents
   * - E1
     - The readies and valids fall through asynchronous clears, whose arcs static timing does not follow, so
       nothing bounds the time from a reset pin's fall to the output's fall. With 0.6 ns more wire to the
       synchronizers, which the reset pins' 888.8 ps bound allows, a request and a command offered at the first
       edge 0.13 to 0.57 ns after the fall were taken and then lost
     - medium
     - the interface specification gives each reset a window after its fall (0.8 ns for a port reset, 1.2 ns for
       the core reset at the request and command ports, 1.5 ns for the fab reset at the AXI master) within which
       a transfer has no defined outcome, and a check of our own times the fall through the clears on the routed
       levels at SS
     - ``make reset-assertion`` in ``make signoff`` (fails on windows of 0.3 ns, ``make reset-assertion-test``)
   * - E2
     - ``axi_rready`` and ``axi_bready`` made to follow the raw ``fab_rst_n`` rise one edge early, while the
       read-data register and FIFO are still in reset, and every test still passed
     - low
     - the bench checks that neither ready is high at the first or second ``fab_clk`` edge after the pin rises
     - every bench run: the host model checks each release; the mutant fails all of them
   * - E3
     - Release 1.1 took the nine registers that it made asynchronously cleared out of the scan chains, since no
       scan flop of the kit has an asynchronous clear: each channel's port ready (``u_port.ready_q``), and in
       the top the command ready (``u_insert.ready_q``), the AXI master's three valids (``u_axi.ar_valid_q``,
       ``aw_valid_q``, ``w_valid_q``) and the AHB front end's state and response (``u_regs.fab_state_q[1:0]``,
       ``hreadyout_q``, ``hresp_q``). A scan test can neither load nor observe them, so faults in their
       next-state logic, and in logic that only they drive, are not reached by scan patterns
     - low
     - none in the layout of releases 1.1 and 1.2. The integration notes list what each register leaves to
       the chip's functional test: the request, command and AXI handshakes and the AHB wait states around a
       reset. In the 1.25 GHz grade each of the nine is a scan cell behind a scan multiplexer (an AO22 with
       scan enable as its select) in its clock's chain
     - releases 1.1 and 1.2: not covered by scan; the testbench covers their function (``test=reset_port``,
       ``test=reset_core``, ``test=reset_fab``). The grade: ``make grade-checks GRADE_CHECKS=scan-check``
       (runs ``grade_signoff_1`` and ``grade_signoff_2``)
   * - G1
     - The grant round trip was split 130 / 155 / 490 ps in proportion to release 1.0's, but release 1.1 had
       used 105 ps of the partition's output share, 157 ps of its input share and about 516 ps in the top, so
       the top's share was short and the partition's input share barely enough
     - high
     - the partition's input share is 170 ps (``bkq_grant`` at 605 ps) and its output share 120 ps
       (``bkq_`` outputs at 655 ps). A 115 ps output share failed by 7 ps when the request registers hung
       about 30 ps after the mean arrival (round 2); with the scan items the tree put them about 17 ps before
       it, and the 130 / 160 ps split left the grant +14.0 ps against +50 ps on the outputs (round 11), so
       10 ps moved to the input share (round 13, run ``grade_closure_1``). The top's real round trip is timed
       through the partition's views and in flat timing, where it has its own slack
     - sign-off setup of both levels; ``make grade-checks GRADE_CHECKS=flat-timing``
   * - G2
     - In function mode the scan outputs had the shift budget of 300 ps, which left the top no time for the
       400 um from partition 3's chain ends to the scan pins; the trial missed by 155 ps there
     - high
     - nothing samples a scan output in function mode, so the top's scan outputs keep only their hold check and
       a whole cycle for setup there (grade constraints, Scan); the shift budgets stay
     - sign-off setup of ``clu_top_1250`` in both modes; run ``grade_trial_1``
   * - G3
     - ``fab_rst_n`` into its core-clock synchronizer fell under the 0.8 ns crossing bound, which also counts
       the host's 500 ps budget, and would miss by about 39 ps
     - high
     - its wire to the core-clock synchronizer is bounded by 1.3 ns, one core period after the host's budget
     - sign-off setup of ``clu_top_1250``
   * - G4
     - The plan named only the paths through the partition ports among those that lose their slack at 0.8 ns;
       the insert commands' inputs, the slot compare and the fetch select also had less than 88.8 ps
     - medium
     - the trial at placement read and classed the worst 100 paths of each level (run ``grade_trial_1``);
       none needed an RTL change
     - run ``grade_trial_1``
   * - G5
     - The grade's reset windows (0.8 / 0.8 / 1.0 ns) were in no specification and the reset-assertion check
       still held the grade to 0.8 / 1.2 / 1.5 ns
     - medium
     - the interface specification gives release 1.3's windows and the grade's check holds them; the check's
       test turns every window into 0.3 ns whatever its value
     - ``make grade-checks GRADE_CHECKS='reset-assertion reset-assertion-test'``
   * - G6
     - The grade's own checks left out the boundary budgets, SLVT share, idle power and leakage, and the
       power and hit-latency benches ran the core clock at 0.8888 ns
     - medium
     - the grade's make run gives the bench 0.8 ns for power and hit latency, and ``make signoff`` runs every
       own check of the grade
     - ``make signoff`` (release 1.3 steps)
   * - G7
     - The partition's minimum input delays were kept from release 1.0's top, though the grade's top is
       placed anew and its grant can arrive earlier
     - medium
     - ``make boundary-budgets`` measures them on the grade's routed levels, and each must keep 5 ps
     - ``make grade-checks GRADE_CHECKS=boundary-budgets``
   * - G8
     - The plan's logic and wire budgets at 0.8 ns (630 and 550 ps) did not take the derate off the 88.8 ps
     - low
     - corrected to 615 and 535 ps in the specification
     - none needed
   * - G9
     - Documents still gave figures that the grade changes (the core clock in the interface, the shortest core
       reset in ns, the partition budgets in the integration notes)
     - low
     - the interface gives both clocks and both sets of reset windows; the integration notes give what the
       chip sees differ in release 1.3
     - none needed
   * - G10
     - The hit-latency judgement subtracts three crossing edges where the bench counts from the FIFO write,
       so it reports 11 for the bucket A hits that it measures, where the specification counts 10 from the
       FIFO read
     - low
     - none: the figure is one edge pessimistic for a hit in bucket A and does not depend on the clock ratio,
       and the check's results for the earlier releases stay comparable. A hit found only in bucket B takes 11
       edges from the FIFO read, which the check does not measure
     - ``make hit-latency``
   * - G11
     - The clears that drive the readies and valids come from reset synchronizers, so an assertion tree that
       bypassed them would change release 1.1's behaviour
     - low
     - the trees end at the synchronizers' clear pins and at the registers behind them, and the RTL is
       release 1.1's
     - ``make grade-checks GRADE_CHECKS=reset-assertion``; the bench runs of sign-off
   * - A1
     - The stage holds its guards on estimated wires only. Once the changed nets are routed and extracted, the
       flavour ECO fails only where hold ends under the lesser of 10 ps and its own starting worst, never on
       setup, and no step compares the routed result with 21 and 10 ps. A removed buffer between two registers
       leaves the ECO no cell to slow: the shared-leaf scan link from ``u_xbar.alloc_tag[19]`` to
       ``u_xbar.alloc_id[16]`` has 24.3 ps of hold with ``hold20659`` and 13.7 ps without it on the old wires.
       The first sizing round also reroutes a net on the paths to 68 of the partition's 108 setup endpoints under
       30 ps and to 144 of the top's 200 worst, each level's worst among them (``u_result.cmp_hit_q`` at 21.1 ps,
       ``u_xbar.bank[2].u_bank.fill_tag[4][1]`` at 21.0 ps), although none of their own cells changes
     - high
     - after the ECO by flavour the stage times both new extractions in all eight scenes and fails where setup is
       under +16 ps or hold under +7 ps, the sign-off guards (ar/verify.tcl). A removed buffer is not put
       back: a miss there stops the stage, and its margins are read again. The specification's Routing and
       verification says so
     - the routed check in ``make ar`` and ``make ar-checks-only AR_CHECKS=ar-verify-test``, which must refuse limits
       of 100 ps; sign-off slack of both recovery levels; ``make ar-checks-only AR_CHECKS=flat-timing``
   * - A2
     - Sizing reads "the next smaller drive" as the master of the same kind with the largest smaller area and no
       greater width. That is often several drives down, and often a cell that the level bars. ``NAND2x1``,
       ``NOR2x1`` and ``OAI22x1`` go straight to their ``xp33`` forms, past the ``xp67`` and ``xp5`` forms that
       their kinds have, with about a third of the input capacitance and drive. 1,805 of the 2,851 cells that the
       stage offers a smaller drive in the partition, and 616 of the top's 9,608, would take an ``xp`` or ``x1p``
       master, which the levels' ``DONT_USE_CELLS`` bar from every repair and of which release 1.3 holds none.
       ``XOR2x1`` (0.648 um) is wider than ``XOR2x2`` (0.594 um), so the partition's 36 ``XOR2x1_L`` and 34
       ``XNOR2x1_L`` and the top's 7 ``XOR2x1_L`` would go up to the stronger ``x2``
     - high
     - a step goes to the next smaller drive by the drive in the cell's name, and only to a master that the level's
       ``DONT_USE_CELLS`` allow, less the RVT entry, which bars repair alone. The specification's Smaller
       cells says so
     - the stage's table of resized cells (``make ar``); sign-off slack of both recovery levels
   * - A3
     - A removal trial checks only the moved loads. The driver's other loads lose setup unseen: removing
       ``hold23446`` (``BUFx3_ASAP7_75t_L``, 12 loads) takes ``rebuffer11301/A``, another load of its driver
       ``rebuffer5824``, from 36.0 to 30.8 ps. The driver's slew, load and fanout, which sign-off's electrical
       check judges, are not read, and ``hold20174`` would hang the eight ``u_axi.u_r_fifo`` entry registers of
       bit 45 straight on the ``INVx2`` ``_30114_``. The timer gives a moved pin no wire, since the input net
       keeps release 1.3's extraction: 0.07 and 0.14 ps to the moved ``SI`` pins of ``hold4573`` and
       ``hold4259``, and the driver's own output slew at the pin. Hold then reads safe, but setup and slew read
       hopeful. A load that falls under its target this way fails the whole stage at its end, with no move taken
       back
     - medium
     - a trial also checks every other load of the input net against its setup target and the driver's output slew
       against 150 ps, and is taken back where either misses. The load against the Liberty limit is left to
       sign-off's electrical check, and the changed net's wire to the routed check (A1)
     - refused trials by reason in the stage's report (``make ar``); sign-off electrical and slack of both recovery
       levels
   * - A4
     - 2,383 of the top's 10,557 hold buffers, in chains of up to seven, lie on the paths into 784 SRAM pins
       (2,339 of them ``wd_in``), such as ``hold15267`` to ``hold15269`` from
       ``u_xbar.bank[0].u_bank.data_wdata[82]`` to ``u_data1.u_ram/wd_in[82]`` at 86.9 to 89.9 ps. Their check is
       the macro view's flat 50 ps hold at one typical corner, which the 10% SRAM derate does not reach, since it
       covers delays only. The stage would take these paths to 10 ps at FF against a figure that the
       specification counts as an estimate
     - medium
     - no fault: the stage keeps from removal every buffer in the logic before a macro input, and the SRAMs are
       macros as the partitions are. The specification's Hold buffers now names the SRAM case and its reason
     - the stage's kept count (``make ar``); ``make hold-census-1-4``
   * - A5
     - The plan says that no other wire is touched and that the clock report must equal release 1.3's. The router
       rips up and reroutes neighbours of the changed nets, clock trunks included, and neither a fixed wire type
       nor dont_touch stops it (sign-off's notes on ECOs). The first sizing round alone reroutes 5,399 of the
       partition's 25,211 nets and 14,737 of the top's 53,986, among them the neighbours of the trunk on M6 and
       M7 and of the leaves. ``[frozen]`` ``clock_tree`` compares the tree's cells, places and sinks but not its
       wires, so a moved trunk passes it, while the skew keeps 12.3 ps to its limit (87.7 against 100 ps) and the
       ``nets_rerouted`` goal is set at the stage's own count, which leaves the neighbours out
     - medium
     - not fixed: holding every other net as special wiring was not tried. The stage counts every net whose wiring
       changed, clock nets apart, the goal on rerouted nets is sign-off's own count, and the clock report is
       judged against its limits with its change from release 1.3 in the record
     - ``make ar-checks-only AR_CHECKS=clock-report``; the stage's wiring count; sign-off frozen and goals
   * - A6
     - The goals on cells added, removed and resized and on nets rerouted stand at a placeholder of 1, to be set
       from the stage's counts, but the stage counts no fill. A trial on the partition put three fill cells (two
       ``FILLER_ASAP7_75t_L`` and one ``FILLERxp5_ASAP7_75t_L``) into each freed ``BUFx2`` site, so cells added
       run at about three for each buffer removed. Nor is the fill what the plan says. The stage lists R fillers
       after the level's ``FILL_CELLS``, and the placer takes the first listed, L. Were an R filler taken, the
       views' netlist writer, which drops only the tap cell and ``FILL_CELLS``, would keep it in the view and
       hand-off netlists, and flat timing, boundary budgets, reset assertion and integration timing, which link
       with no black box, would fail, since the kit has no Liberty for a filler
     - medium
     - the level's fill list gains the RVT fillers, so that the netlist writers drop them, and the stage fills from
       that list alone and counts what it adds. Sign-off does not count fill among cells added. The
       specification's Routing and verification gives the reason
     - sign-off goals of both recovery levels; ``make ar-checks-only AR_CHECKS=flat-timing``
   * - A7
     - The ban on RVT ``XOR2`` and ``XNOR2`` rests on a warning when the FF RVT library is read: its extra
       unconditional arc has no partner in the linked cell and is passed by. The conditional arcs are timed at FF
       (an ``XOR2x1_ASAP7_75t_R`` of the partition reads 22.2 ps from ``A`` to ``Y`` at ``func_ff``), and release
       1.3 signs off with 407 such cells in the partition and 120 in the top. The stage bars only the ``x1`` and
       ``x2`` masters, though the same warning names ``XOR2xp5_ASAP7_75t_R`` and ``XNOR2xp5_ASAP7_75t_R``, and
       its sizing turns 398 RVT ``XOR2`` and ``XNOR2`` cells of the partition and 82 of the top into exactly
       those
     - low
     - the ban and its sentence are gone, since these cells time at FF as the ones already signed off
     - sign-off slack at FF of both recovery levels
   * - A8
     - The stage lifts dont_touch on every cell that it changes. Three reset-tree buffers that the tree builder
       held escape the stage's reset search, because they hang off the nets behind the ready registers rather
       than lie before a clear pin: ``reset_rest_port_rst_n_7`` and ``reset_rest_port_rst_n_8`` on the
       partition's ``req_ready`` path and ``reset_rest_core_rst_n_5`` behind ``u_insert.ready_q`` in the top,
       each a ``BUFx4_ASAP7_75t_R`` offered ``BUFx3_ASAP7_75t_R``. The plan keeps the reset trees' masters
     - low
     - a dont_touch cell other than a hold buffer keeps its master. The mark is lifted only on a removed hold buffer
       and on the loads that a removal moves, which keep their masters
     - the stage's kept counts (``make ar``); ``make ar-checks-only AR_CHECKS=reset-assertion``
   * - A9
     - In the top, the 10,223 cells that reach a partition input are kept from removal but not from sizing, so
       the earliest arrivals that set the partition's minimum input delays can move, though the plan says they
       stay. Release 1.3 leaves ``bkq_grant``, ``gate_force`` and ``cfg_*`` 17.2, 14.5 and 16.7 ps over their
       minimums. In the partition, four side loads of output port paths may be resized (an ``OAI21x1`` on each of
       the ``res_err`` and ``res_hit`` paths, and the two buffers of A8 on the ``req_ready`` path), so the
       partition's views change as well
     - low
     - the logic before a macro's input keeps its masters too, and so does every cell on a port path's net in both
       levels. The specification says that the partition's views are written again and the top is timed on
       them
     - ``make ar-checks-only AR_CHECKS=boundary-budgets``; sign-off of ``clu_top_1250_ar`` on the recovered views
   * - A10
     - The plan lets no path that starts under a target get worse, but the stage sets one floor a level, the
       lesser of the guard and the level's worst, so with two paths under the guard at 15 and 18 ps the second
       may fall to 15. The worst also counts port paths, which the stage times differently from sign-off (the
       partition's ``bkq_bucket[21]`` output hold at FF is 19.3 ps in the stage and 26.3 ps at sign-off), so a
       misread port path can lower the floor of every path. Today the floors equal the guards (worst setup 21.1
       and 21.0 ps, hold 12.7 and 16.3 ps)
     - low
     - each moved load's target is the lesser of the guard and its own slack before the stage. The level's floor
       stays the lesser of the guard and the level's worst, which today equals the guard at both levels
     - the stage's targets line (``make ar``)
   * - A11
     - Trying the partition's hold buffers between its inputs and its first registers changes its timing views:
       the hold requirement at each such pin rises by what the removed buffers took, and the top, which keeps
       its own buffers before the partition pins, then has that much less hold there
     - medium
     - a removal stands only where the partition's own hold against its minimum input delays keeps 10 ps, and
       the top delivers every input at least 13.1 ps after its minimum (boundary budgets), so the top's hold
       at the pin keeps the guard plus that margin. The partition's output paths stay, so the clock-to-output
       figures that the top's hold reads do not change. The top is built and signed off on the new views
     - ``make ar-checks-only AR_CHECKS=boundary-budgets``; sign-off hold of ``clu_top_1250_ar`` (+8.7 ps, run
       ``ar_signoff_1``)
   * - F1
     - After a core reset ``ins_cmd_ready`` rose without software, while BASE_LO and BASE_HI were 0. A command
       offered from the release (INSERT of key ``0x13a23a``, bucket ``0x20c38d``) was taken three edges later
       and its slot write left at ``AWADDR 0x20c38d0``, outside the table at ``0xe9b23bd0``, and its done came
       without an error
     - high
     - after a core reset, and at power-up, ``ins_cmd_ready`` stays low until CTRL.LOOKUP_EN has been set
     - ``test=reset_core`` (``test=reset_core_command`` alone)
   * - F2
     - The AHB front end read the fab_clk copy of the core reset, which the raw pin clears asynchronously, as a
       level in several registers' next state. A reset that falls in a fab_clk edge's window can take the front
       end to FAB_ERROR with HRESP still OKAY, so a read completes OKAY with old data, or a write OKAY without
       being performed
     - high
     - the copy is registered once more before any fab_clk logic reads it, so the ERROR answer can come one fab
       cycle later
     - the crossing check of ``clu_top_1250_respin``, whose core reset entries take the fab_clk synchronizers
       as chains of three (fails on release 1.4's netlist); ``test=ahb``
   * - F3
     - With ARREADY held low, an R beat for each read ID of channel 0 holding a key that memory does not hold
       was taken and passed on, and the lookup reported a hit at bucket ``0x123069`` slot 0
     - medium
     - the AXI master keeps one bit per read ID that the channels issue, from the AR handshake to the beat, and
       drops a beat whose bit is clear, one taken on its own handshake's edge or held over it included
     - ``test=errors`` (``test=stray_beats`` alone)
   * - F4
     - At the top, ``port_clk0`` to ``3`` reach no register of the top's own, so the scan inputs' port budgets
       count from an ideal clock, about 137 ps before the partition's mean arrival. The threshold swap made the
       16 buffers from ``scan_in[15]`` to partition 3 RVT, and flat timing read -7.7 ps at SS in function mode
     - medium
     - the recovery stage of release 1.5 times the top flat with its four partitions and raises the top's cells
       on every path under 18 ps, held to the top's own hold floor
     - ``make respin-checks-only RESPIN_CHECKS=flat-timing``
   * - F5
     - Built with the channels' ``MISS_DEPTH`` at 48, the AXI master kept its record of outstanding reads at 37
       entries. The beat of ARID ``0x0ca`` (channel 1, entry 37) was taken and dropped, so the lookups in
       entries 37 to 47 of every channel were never answered, and after a core reset HOST_QUIET never rose
     - high
     - the depth is set once, in the package ``clu_config``, which the channels and the AXI master both read
     - ``test=depth_fill`` at 37 (end of ``test=miss``) and on a copy built at 48 (``make depth-test``); it
       fails on release 1.5's RTL at 48 (``make depth-test-before``)
