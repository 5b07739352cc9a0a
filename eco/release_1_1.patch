diff -ruN a/rtl/clu_axi.v b/rtl/clu_axi.v
--- a/rtl/clu_axi.v
+++ b/rtl/clu_axi.v
@@ -438,12 +438,21 @@
 assign read_issue = ar_pop_valid & ar_pop_ready;
 assign ar_free = ~ar_valid_q | axi_arready;
 
-always @(posedge fab_clk) begin
+// The valid is cleared as soon as the fab reset asserts, so no address leaves on the edge after it.
+/* verilator lint_off SYNCASYNCNET */
+always @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
         ar_valid_q <= 1'b0;
-        ar_skid_valid_q <= 1'b0;
     end else if (ar_free) begin
         ar_valid_q <= ar_skid_valid_q | read_issue;
+    end
+end
+/* verilator lint_on SYNCASYNCNET */
+
+always @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+        ar_skid_valid_q <= 1'b0;
+    end else if (ar_free) begin
         ar_skid_valid_q <= 1'b0;
     end else if (read_issue) begin
         ar_skid_valid_q <= 1'b1;
@@ -496,7 +505,9 @@
 assign w_pop_ready = ~aw_valid_q & ~w_valid_q & ~draining_q;
 assign write_issue = w_pop_valid & w_pop_ready;
 
-always @(posedge fab_clk) begin
+// Both valids are cleared as soon as the fab reset asserts.
+/* verilator lint_off SYNCASYNCNET */
+always @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
         aw_valid_q <= 1'b0;
         w_valid_q <= 1'b0;
@@ -512,6 +523,7 @@
         end
     end
 end
+/* verilator lint_on SYNCASYNCNET */
 
 always @(posedge fab_clk) begin
     if (write_issue) begin
@@ -534,7 +546,9 @@
 // being dropped instead of pushed.
 assign read_retire = r_in_valid_q & (r_push_ready | draining_q);
 assign r_push_valid = r_in_valid_q & ~draining_q;
-assign axi_rready = ~r_in_valid_q | r_push_ready | draining_q;
+// The ready takes the reset term, as the FIFOs' ready does, because in reset the input register is empty and
+// would otherwise take a beat that the reset then drops.
+assign axi_rready = fab_rst_n & (~r_in_valid_q | r_push_ready | draining_q);
 
 always @(posedge fab_clk) begin
     if (!fab_rst_n) begin
@@ -560,7 +574,7 @@
 // FAB: WRITE RESPONSE
 assign write_retire = b_in_valid_q & (b_push_ready | draining_q);
 assign b_push_valid = b_in_valid_q & ~draining_q;
-assign axi_bready = ~b_in_valid_q | b_push_ready | draining_q;
+assign axi_bready = fab_rst_n & (~b_in_valid_q | b_push_ready | draining_q);
 
 always @(posedge fab_clk) begin
     if (!fab_rst_n) begin
diff -ruN a/rtl/clu_chan_port.v b/rtl/clu_chan_port.v
--- a/rtl/clu_chan_port.v
+++ b/rtl/clu_chan_port.v
@@ -2,6 +2,7 @@
 module clu_chan_port (
     input  wire        clk,
     input  wire        rst_n,
+    input  wire        ready_clear_n,    // either reset, asserted asynchronously
     input  wire        run,              // run_enable seen in port_clk
     input  wire        core_up,          // core side out of reset, seen in port_clk
 
@@ -37,9 +38,19 @@
 always @(posedge clk) begin
     if (!rst_n || !core_up) begin
         slot_valid_q <= 2'b00;
-        ready_q <= 1'b0;
     end else begin
         slot_valid_q <= next_valid;
+    end
+end
+
+// READY
+// Cleared as soon as either reset asserts, so no request is taken on the edge after it.
+always @(posedge clk or negedge ready_clear_n) begin
+    if (!ready_clear_n) begin
+        ready_q <= 1'b0;
+    end else if (!rst_n || !core_up) begin
+        ready_q <= 1'b0;
+    end else begin
         ready_q <= run & ~next_valid[1];
     end
 end
diff -ruN a/rtl/clu_channel.v b/rtl/clu_channel.v
--- a/rtl/clu_channel.v
+++ b/rtl/clu_channel.v
@@ -58,6 +58,8 @@
 
 wire                  core_rst_sync_n;
 wire                  port_rst_sync_n;
+wire                  core_rst_port_n;     // core reset, released in port_clk
+wire                  ready_clear_n;
 wire                  core_gclk;
 wire                  gate_enable;
 
@@ -137,6 +139,16 @@
     .rst_out_n (port_rst_sync_n)
 );
 
+// The port's ready must fall as soon as a core reset asserts, before the synchronized core reset reaches port_clk.
+clu_reset_sync u_core_reset_port (
+    .clk       (port_clk),
+    .rst_in_n  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_out_n (core_rst_port_n)
+);
+
+assign ready_clear_n = port_rst_sync_n & core_rst_port_n;
+
 // FREE-BRANCH INPUT REGISTERS
 // The move broadcast and host_abort are taken here so that a gated channel
 // still holds their current values when it wakes.
@@ -210,6 +222,7 @@
 clu_chan_port u_port (
     .clk        (port_clk),
     .rst_n      (port_rst_sync_n),
+    .ready_clear_n (ready_clear_n),
     .run        (run_port),
     .core_up    (core_up_port),
     .req_valid  (req_valid),
diff -ruN a/rtl/clu_insert.v b/rtl/clu_insert.v
--- a/rtl/clu_insert.v
+++ b/rtl/clu_insert.v
@@ -135,13 +135,11 @@
 always @(posedge clk) begin
     if (!rst_n) begin
         cmd_full_q <= 1'b0;
-        ready_q <= 1'b0;
         done_seen_q <= 1'b0;
         done_valid_q <= 1'b0;
         done_err_q <= 1'b0;
     end else begin
         cmd_full_q <= full_next;
-        ready_q <= ~full_next & (clean_state_next == CLEAN_IDLE) & gate_enable;
         done_seen_q <= done_toggle_q;
         done_valid_q <= finished;
         if (finished)
@@ -149,6 +147,17 @@
     end
 end
 
+// Cleared as soon as the core reset asserts, so no command is taken on the edge after it.
+/* verilator lint_off SYNCASYNCNET */
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        ready_q <= 1'b0;
+    end else begin
+        ready_q <= ~full_next & (clean_state_next == CLEAN_IDLE) & gate_enable;
+    end
+end
+/* verilator lint_on SYNCASYNCNET */
+
 always @(posedge clk) begin
     if (accept) begin
         cmd_op_q <= ins_cmd_op;
diff -ruN a/rtl/clu_regs.v b/rtl/clu_regs.v
--- a/rtl/clu_regs.v
+++ b/rtl/clu_regs.v
@@ -2,6 +2,7 @@
 module clu_regs (
     input  wire          fab_clk,
     input  wire          fab_rst_n,        // synchronized fab reset
+    input  wire          fab_rst_pin_n,    // raw fab reset pin, released on fab_clk
     input  wire          core_rst_fab_n,   // core reset seen in fab_clk
 
     input  wire          ahb_hsel,
@@ -80,8 +81,11 @@
 
 // A core reset during the wait ends the access with ERROR, so the bus never hangs
 // on an acknowledge that the reset has cleared.
-always @(posedge fab_clk) begin
-    if (!fab_rst_n) begin
+// The raw pin resets these registers, and its release on fab_clk lets them take an address phase on the first
+// edge after it rises. The data phase then waits for the handshake to leave reset, because the request toggle is
+// held at 0 until then.
+always @(posedge fab_clk or negedge fab_rst_pin_n) begin
+    if (!fab_rst_pin_n) begin
         fab_state_q <= FAB_IDLE;
         hreadyout_q <= 1'b1;
         hresp_q <= 1'b0;
@@ -91,7 +95,7 @@
                 if (!core_rst_fab_n) begin
                     hresp_q <= 1'b1;
                     fab_state_q <= FAB_ERROR;
-                end else begin
+                end else if (handshake_fab_rst_n) begin
                     fab_state_q <= FAB_WAIT;
                 end
             end
diff -ruN a/rtl/clu_top.v b/rtl/clu_top.v
--- a/rtl/clu_top.v
+++ b/rtl/clu_top.v
@@ -552,6 +552,7 @@
 clu_regs u_regs (
     .fab_clk        (fab_clk),
     .fab_rst_n      (fab_reset_n),
+    .fab_rst_pin_n  (fab_rst_n),
     .core_rst_fab_n (core_reset_fab_n),
     .ahb_hsel       (ahb_hsel),
     .ahb_haddr      (ahb_haddr),
diff -ruN a/tb/clu_host_model.sv b/tb/clu_host_model.sv
--- a/tb/clu_host_model.sv
+++ b/tb/clu_host_model.sv
@@ -90,6 +90,10 @@
 bit core_in_reset = 0;
 longint core_reset_cycle = -1000;
 int fab_reset_edges = 0;
+realtime fab_fall_t = 0.0;
+realtime fab_rise_t = 0.0;
+int release_edges = 2;              // fab_clk edges since fab_rst_n rose, counted to 2
+int releases_checked = 0;
 realtime core_release_t = 0.0;
 realtime ar_rise_t = 0.0;
 realtime aw_rise_t = 0.0;
@@ -206,14 +210,24 @@
     read_hold.delete();
 endfunction
 
+always @(negedge fab_rst_n)
+    fab_fall_t = $realtime;
+
+always @(posedge fab_rst_n) begin
+    fab_rise_t = $realtime;
+    release_edges = 0;
+end
+
 always @(posedge fab_clk) begin
     realtime now;
     now = $realtime;
     cycle++;
     if (!fab_rst_n) begin
         // the host port shares the fabric reset and drops every accepted transaction
-        if (checks_on && fab_reset_edges >= 1 && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
-            fail(now, "AXI valid driven during fab reset");
+        if (checks_on && now - fab_fall_t >= RESET_SETUP &&
+            (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0 || axi_bready !== 1'b0))
+            fail(now, $sformatf("AXI ARVALID %b AWVALID %b WVALID %b RREADY %b BREADY %b at fab edge %0d of the reset, %0.3f ns after fab_rst_n fell",
+                                axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, fab_reset_edges + 1, now - fab_fall_t));
         fab_reset_edges++;
         drop_all();
         axi_arready <= 0;
@@ -230,6 +244,18 @@
     end else begin
         fab_reset_edges = 0;
 
+        // The master's readies follow the synchronized fab reset, which rises on the second edge after the pin.
+        if (release_edges < 2) begin
+            release_edges++;
+            if (checks_on) begin
+                if (axi_rready !== 1'b0 || axi_bready !== 1'b0)
+                    fail(now, $sformatf("RREADY %b BREADY %b at fab edge %0d after fab_rst_n rose, %0.3f ns after it, before the fab domain leaves reset",
+                                        axi_rready, axi_bready, release_edges, now - fab_rise_t));
+                if (release_edges == 2)
+                    releases_checked++;
+            end
+        end
+
         // AXI STABILITY
         if (checks_on) begin
             if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
diff -ruN a/tb/clu_tb.sv b/tb/clu_tb.sv
--- a/tb/clu_tb.sv
+++ b/tb/clu_tb.sv
@@ -99,12 +99,20 @@
 // RESETS
 reg core_rst_n = 0;
 reg fab_rst_n = 0;
+reg fab_rst_req_n = 0;              // the reset controller's request; the pin follows it up synchronously
+real fab_release_offsets [3] = '{0.1, 0.25, 0.45};
+real fab_release_ns = 0.1;
+int fab_releases = 0;
+int fab_release_counts [3] = '{0, 0, 0};
+realtime fab_release_t = 0.0;
 // Each pin has a variable of its own: the simulator misses a change made to one element of
 // a vector or array from a class method until the next clock edge.
 reg port_rst_n0 = 0;
 reg port_rst_n1 = 0;
 reg port_rst_n2 = 0;
 reg port_rst_n3 = 0;
+realtime core_fall_t = 0.0;
+realtime port_fall_t [4] = '{0.0, 0.0, 0.0, 0.0};
 
 function automatic bit port_rst_n(int c);
     case (c)
@@ -116,6 +124,8 @@
 endfunction
 
 function automatic void set_port_reset(int c, bit level);
+    if (!level)
+        port_fall_t[c] = $realtime;
     case (c)
         0: port_rst_n0 = level;
         1: port_rst_n1 = level;
@@ -340,6 +350,7 @@
 bit [21:0] rq_bucket_a [4][256];
 bit [21:0] rq_bucket_b [4][256];
 realtime rq_time [4][256];
+realtime rq_result_t [4][256];
 longint rq_edge [4][256];
 longint rq_write_edge [4][256];
 bit probe_pending [4] = '{0, 0, 0, 0};
@@ -395,6 +406,7 @@
 realtime hold_until = 0.0;          // until here
 int commands_sent = 0;
 longint offer_edge = 0;
+realtime last_cmd_take_t = 0.0;
 int take_edges = 0;
 
 initial begin
@@ -408,6 +420,7 @@
             rq_bucket_a[c][t] = '0;
             rq_bucket_b[c][t] = '0;
             rq_time[c][t] = 0.0;
+            rq_result_t[c][t] = 0.0;
             rq_edge[c][t] = 0;
         end
     for (int i = 0; i < 24; i++) begin
@@ -481,12 +494,15 @@
     if (checks_on) begin
         if ($isunknown(req_ready[c]))
             fail(now, $sformatf("req%0d_ready unknown", c));
-        if (!port_rst_n(c) && port_low_edges[c] >= 1 && req_ready[c] === 1'b1)
-            fail(now, $sformatf("req%0d_ready high while port_rst_n%0d is asserted", c, c));
+        if (!port_rst_n(c) && now - port_fall_t[c] >= RESET_SETUP && req_ready[c] === 1'b1)
+            fail(now, $sformatf("req%0d_ready high at port edge %0d of port_rst_n%0d, %0.3f ns after it fell", c, port_low_edges[c] + 1,
+                                c, now - port_fall_t[c]));
+        else if (!core_rst_n && now - core_fall_t >= RESET_SETUP && req_ready[c] === 1'b1)
+            fail(now, $sformatf("req%0d_ready high at a port_clk%0d edge %0.3f ns after core_rst_n fell", c, c, now - core_fall_t));
+        else if (ready_forbidden && now >= ready_forbidden_from && req_ready[c] === 1'b1)
+            fail(now, $sformatf("req%0d_ready high while lookups are not enabled (core reset or LOOKUP_EN low)", c));
         if (now >= port_hold_from && now <= hold_until && req_ready[c] === 1'b1)
             fail(now, $sformatf("req%0d_ready high while a fab reset or its cleanup keeps RUN low", c));
-        if (ready_forbidden && now >= ready_forbidden_from && req_ready[c] === 1'b1)
-            fail(now, $sformatf("req%0d_ready high while lookups are not enabled (core reset or LOOKUP_EN low)", c));
     end
     if (trace_ports && (!port_rst_n(c) || port_low_edges[c] != 0))
         $display("%0.3f ns port %0d: rst_n %0d valid %0d ready %0d", now, c, port_rst_n(c), req_valid[c], req_ready[c]);
@@ -584,17 +600,22 @@
         if (!hit)
             steady_not_hit++;
     end
-    got_results[c]++;
+    // A pulse seen on the first edge of a core reset left before it, and the counters that took it are cleared.
+    if (!(core_in_reset && core_reset_edges == 1)) begin
+        got_results[c]++;
+        if (hit)
+            got_hits[c]++;
+        else if (err)
+            got_errors[c]++;
+        else
+            got_misses[c]++;
+    end
     all_results++;
-    if (hit) begin
-        got_hits[c]++;
+    if (hit)
         all_hits++;
-    end else if (err) begin
-        got_errors[c]++;
+    else if (err)
         all_errors++;
-    end else begin
-        got_misses[c]++;
-    end
+    rq_result_t[c][t] = now;
     rq_open[c][t] = 0;
     rq_maybe[c][t] = 0;
     rq_doomed[c][t] = 0;
@@ -630,8 +651,9 @@
     if (checks_on) begin
         if ($isunknown(ins_cmd_ready))
             fail(now, "ins_cmd_ready unknown");
-        if (core_in_reset && core_reset_edges >= 2 && ins_cmd_ready === 1'b1)
-            fail(now, "ins_cmd_ready high during core reset");
+        if (!core_rst_n && now - core_fall_t >= RESET_SETUP && ins_cmd_ready === 1'b1)
+            fail(now, $sformatf("ins_cmd_ready high at core edge %0d of the core reset, %0.3f ns after core_rst_n fell", core_reset_edges,
+                                now - core_fall_t));
         if (insert_gated && ins_cmd_ready === 1'b1)
             fail(now, "ins_cmd_ready high while the insert engine is gated");
         if (cmd_op.size() != 0 && ins_cmd_ready === 1'b1)
@@ -644,6 +666,7 @@
             $display("%0.3f ns command op %0d key %06h src %06h dst %06h tag %02h", now, ins_cmd_op, ins_cmd_key, ins_cmd_src, ins_cmd_dst, ins_cmd_tag);
         cmd_accept(int'(ins_cmd_op), ins_cmd_key, ins_cmd_src, ins_cmd_dst, ins_cmd_tag, now);
         commands_sent++;
+        last_cmd_take_t = now;
         take_edges = int'(core_edges - offer_edge);
         if (trace_ports)
             $display("%0.3f ns command taken %0d edges after it was offered", now, take_edges);
@@ -776,26 +799,20 @@
     ahb_go = 0;
 endfunction
 
-// The host's AHB master is reset with fab_rst_n through a two-flop synchronizer of its own (interface,
-// Resets), so its first address phase after a fab reset is sampled on the third fab_clk edge, the earliest
-// that the specification allows.
-bit [1:0] ahb_master_sync = 2'b00;
-
-always @(posedge fab_clk or negedge fab_rst_n) begin
-    if (!fab_rst_n)
-        ahb_master_sync <= 2'b00;
-    else
-        ahb_master_sync <= {ahb_master_sync[0], 1'b1};
-end
+// The host's AHB master leaves reset on the fab_clk edge that releases fab_rst_n, so its first address
+// phase is sampled on the first edge after the pin rises, the earliest that the specification allows.
+realtime ahb_address_t = 0.0;       // edge that took the last address phase
 
 always @(posedge fab_clk) begin
     bit [31:0] rdata;
     bit error;
     if (checks_on && fab_rst_n && $isunknown({ahb_hreadyout, ahb_hresp}))
         fail($realtime, "AHB HREADYOUT or HRESP unknown");
+    if (checks_on && !fab_rst_n && $realtime - host.fab_fall_t >= RESET_SETUP && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
+        fail($realtime, $sformatf("AHB HREADYOUT %b HRESP %b during fab reset", ahb_hreadyout, ahb_hresp));
     case (ahb_state)
         AHB_IDLE: begin
-            if (ahb_go && ahb_master_sync[0]) begin
+            if (ahb_go && fab_rst_req_n) begin
                 ahb_waited = 0;
                 ahb_first_error = 0;
                 ahb_phase_addr = ahb_addr;
@@ -832,6 +849,7 @@
                 if (ahb_stall == 0)
                     ahb_other_ready <= 1;
             end else if (ahb_hready === 1'b1) begin
+                ahb_address_t = $realtime;
                 ahb_hwdata <= ahb_wdata;
                 ahb_dut_phase <= 1;
                 ahb_waited = 0;
@@ -904,6 +922,7 @@
 function automatic void fab_reset_assert();
     realtime now;
     now = $realtime;
+    fab_rst_req_n = 0;
     fab_rst_n = 0;
     fab_reset_begin(now);
     port_hold_from = now + 4.0 * core_period + 4.0 * port_period;
@@ -916,11 +935,30 @@
     realtime now;
     now = $realtime;
     fab_rst_n = 1;
+    fab_release_t = now;
     fab_reset_end(now + FAB_CLEANUP_NS);
     hold_until = now + 30.0 * core_period;
     $display("%0.3f ns: fab_rst_n released", now);
 endfunction
 
+// FAB RESET CONTROLLER
+// A release asked for between edges reaches the pin shortly after the next fab_clk edge, as AMBA systems
+// release HRESETn. The host's AHB master leaves reset on that edge. The delay steps through the allowed
+// window from one release to the next, starting at a point set by the seed, so the random stream is untouched.
+always @(posedge fab_clk) begin
+    int pick;
+    if (fab_rst_req_n && !fab_rst_n) begin
+        pick = ((seed % 3) + 3 + fab_releases) % 3;
+        fab_release_ns = fab_release_offsets[pick];
+        #(fab_release_ns);
+        if (fab_rst_req_n) begin
+            fab_releases++;
+            fab_release_counts[pick]++;
+            fab_reset_release();
+        end
+    end
+end
+
 // TEST SEQUENCES
 // Class methods are compiled once each, where module tasks would be copied into every caller.
 class bench;
@@ -930,6 +968,7 @@
         realtime now;
         now = $realtime;
         core_rst_n = 0;
+        core_fall_t = now;
         core_in_reset = 1;
         core_reset_edges = 0;
         $display("%0.3f ns: core_rst_n asserted", now);
@@ -948,7 +987,7 @@
         ctrl_shadow = '0;
         idle_limit_now = 16;
         ready_forbidden = 1;
-        ready_forbidden_from = now + 6.0 * port_period;
+        ready_forbidden_from = now + RESET_SETUP;
         insert_gated = 0;
     endfunction
 
@@ -993,13 +1032,19 @@
         $display("%0.3f ns: port_rst_n%0d released", $realtime, c);
     endtask
 
+    // ask for the release and wait until the pin rises, just after the next fab_clk edge
+    static task fab_release();
+        fab_rst_req_n = 1;
+        wait (fab_rst_n === 1'b1);
+    endtask
+
     static task fab_reset_pulse(int cycles);
         @(posedge fab_clk);
         #(fab_period * 0.43);
         fab_reset_assert();
         repeat (cycles) @(posedge fab_clk);
         #(fab_period * 0.43);
-        fab_reset_release();
+        fab_release();
     endtask
 
     // every reset asserted at once, each released after its own clock's cycles
@@ -1019,26 +1064,22 @@
             begin
                 repeat (cycles) @(posedge fab_clk);
                 #(fab_period * 0.43);
-                fab_reset_release();
+                fab_release();
             end
             begin
-                repeat (cycles) @(posedge port_clk0);
-                #(port_period * 0.41);
+                #(port_period * cycles);
                 set_port_reset(0, 1);
             end
             begin
-                repeat (cycles) @(posedge port_clk1);
-                #(port_period * 0.41);
+                #(port_period * cycles);
                 set_port_reset(1, 1);
             end
             begin
-                repeat (cycles) @(posedge port_clk2);
-                #(port_period * 0.41);
+                #(port_period * cycles);
                 set_port_reset(2, 1);
             end
             begin
-                repeat (cycles) @(posedge port_clk3);
-                #(port_period * 0.41);
+                #(port_period * cycles);
                 set_port_reset(3, 1);
             end
         join
@@ -1197,7 +1238,7 @@
         fork
             begin
                 #($urandom_range(3000) / 1000.0);
-                fab_rst_n = 1;
+                fab_release();
                 host.checks_on = 1;
             end
             begin
@@ -1543,11 +1584,17 @@
         $display("SUMMARY test=%s seed=%0d results=%0d hits=%0d errors=%0d commands=%0d (err %0d) reads=%0d writes=%0d read_errors=%0d write_errors=%0d",
                  test_name, seed, all_results, all_hits, all_errors, commands_done, commands_err, host.reads_total,
                  host.writes_total, host.read_errors, host.write_errors);
+        $display("fab_rst_n released %0d times, %0d after 0.10 ns, %0d after 0.25 ns, %0d after 0.45 ns; readies checked after %0d",
+                 fab_releases, fab_release_counts[0], fab_release_counts[1], fab_release_counts[2], host.releases_checked);
+        if (host.releases_checked == 0)
+            fail($realtime, "bench: no fab reset release was followed by the AXI ready check");
         $display("FIGURE cycles %0d", core_edges);
         if (error_count == 0)
             $display("BENCH PASS");
         else
             $display("BENCH FAIL (%0d errors)", error_count);
+        if (error_count != 0)
+            $error("test %s: %0d errors", test_name, error_count);
         $finish;
     endtask
 
@@ -2164,6 +2211,53 @@
         host.r_lat_max = 160;
     endtask
 
+    // A move of a key not yet in the table marks every lookup of it, and the retries are picked lowest entry
+    // first once the move ends. With exactly the given number of lookups the highest entry retries on its own
+    // at the end, so that entry's path through the retry pick is used with no other entry beside it.
+    static task case_retry_alone(int c, int lookups);
+        bit [23:0] key;
+        bit [21:0] a;
+        bit [21:0] b;
+        bit [31:0] data;
+        bit found;
+        found = 0;
+        while (!found) begin
+            key = fresh_key(-1, -1);
+            a = h3(key, 0);
+            b = h3(key, 1);
+            found = a[9:0] != b[9:0] && !set_used.exists(int'(a[9:0])) && !set_used.exists(int'(b[9:0])) &&
+                    table_read(a) == 0 && table_read(b) == 0;
+        end
+        mark_sets(key);
+        wait_quiet(10000.0);
+        host.r_lat_min = 4;
+        host.r_lat_max = 40;
+        host.b_lat_min = 300;
+        host.b_lat_max = 300;
+        send_command(OP_MOVE, key, {b, 2'($urandom_range(3))}, {a, 2'($urandom_range(3))});
+        while (cmd_op.size() == 0)
+            @(posedge core_clk);
+        gap_pct[c] = 0;
+        for (int i = 0; i < lookups; i++)
+            lookup(c, key);
+
+        // every lookup has been answered by the host and waits for the move, in entries 0 up
+        while (cmd_op.size() != 0 && cmd_writes_ok[0] == 0 && !cmd_bresp_err[0])
+            @(posedge fab_clk);
+        reg_read(REG_CHANNEL + 16'(32 * c) + 16'h10, data);
+        if (cmd_op.size() == 0)
+            fail($realtime, "bench: the move ended before the live entries were read, so the case shows nothing");
+        else if (data[5:0] != lookups)
+            fail($realtime, $sformatf("bench: CH_STATUS[%0d] shows %0d live entries while %0d lookups of a moved key wait",
+                                      c, data[5:0], lookups));
+        wait_commands(10000.0);
+        wait_quiet(20000.0);
+        host.b_lat_min = 2;
+        host.b_lat_max = 10;
+        host.r_lat_min = 30;
+        host.r_lat_max = 160;
+    endtask
+
     static task test_insert();
         bit [23:0] pool[$];
         host.r_lat_min = 30;
@@ -2198,6 +2292,7 @@
         case_move_back_and_forth();
         case_move_write_errors();
         case_retry_after_done(2);
+        case_retry_alone(1, 29);
         check_counters();
     endtask
 
@@ -2374,7 +2469,7 @@
         // power-up with the core domain held in reset
         #14.0;
         checks_on = 1;
-        fab_rst_n = 1;
+        fab_release();
         host.checks_on = 1;
         for (int c = 0; c < 4; c++)
             set_port_reset(c, 1);
@@ -2691,6 +2786,7 @@
                 lookup(c, pool[k]);
                 wait_quiet(10000.0);
             end
+        case_port_reset_edges(pool);
         for (int c = 0; c < 4; c++)
             foreach (pool[i])
                 if (i % 4 == c)
@@ -2793,6 +2889,8 @@
         host.b_lat_max = 10;
         host.r_lat_min = 4;
         host.r_lat_max = 40;
+        case_core_reset_edges(pool);
+        case_insert_reset_edges();
         for (int c = 0; c < 4; c++)
             foreach (pool[i])
                 if (i % 4 == c)
@@ -2827,26 +2925,41 @@
         end
     endtask
 
-    static task fab_reset_and_recover();
+    // an access whose address phase is on the first fab_clk edge after the release: OKAY after wait states
+    static task ahb_first_edge(bit write, bit [31:0] wdata, bit [31:0] expected);
         bit [31:0] data;
         bit error;
+        string what;
+        what = write ? "write to" : "read of";
+        wait (!fab_rst_n);
+        ahb_access(write, REG_IDLE_LIMIT, wdata, 3'b010, data, error);
+        if (ahb_address_t < fab_release_t || ahb_address_t > fab_release_t + fab_period)
+            fail($realtime, $sformatf("bench: address phase at %0.3f ns, not on the first edge after the release at %0.3f ns",
+                                      ahb_address_t, fab_release_t));
+        if (error)
+            fail($realtime, $sformatf("AHB %s IDLE_LIMIT on the first fab_clk edge after fab reset got ERROR", what));
+        else if (ahb_last_waited < 2)
+            fail($realtime, $sformatf("AHB %s IDLE_LIMIT on the first fab_clk edge after fab reset ended with no wait state", what));
+        if (!write && !error && data != expected)
+            fail($realtime, $sformatf("AHB read of IDLE_LIMIT on the first fab_clk edge after fab reset returned %08h, the register holds %08h",
+                                      data, expected));
+    endtask
+
+    static task fab_reset_and_recover();
+        bit [31:0] data;
         bit [31:0] limit;
-        bit write_error;
-        // alternately a read and a write in the first cycle that the master's synchronizer allows after the reset
+        // alternately a read and a write on the first fab_clk edge after the release
         fab_resets++;
-        fab_reset_pulse(8);
-        if (fab_resets % 2 == 0) begin
-            ahb_access(0, REG_ID, '0, 3'b010, data, error);
-            if (!error && data != ID_VALUE)
-                fail($realtime, $sformatf("ID reads %08h with OKAY in the first cycle after fab reset", data));
-            recover(0);
-        end else begin
-            limit = 32'd20 + fab_resets;
-            ahb_access(1, REG_IDLE_LIMIT, limit, 3'b010, data, write_error);
-            recover(0);
+        limit = 32'd20 + fab_resets;
+        fork
+            fab_reset_pulse(8);
+            ahb_first_edge(fab_resets % 2, limit, idle_limit_now);
+        join
+        recover(0);
+        if (fab_resets % 2) begin
             reg_read(REG_IDLE_LIMIT, data);
-            if (!write_error && data != limit)
-                fail($realtime, $sformatf("write of %0d to IDLE_LIMIT got OKAY in the first cycle after fab reset, register reads %0d",
+            if (data != limit)
+                fail($realtime, $sformatf("write of %0d to IDLE_LIMIT on the first fab_clk edge after fab reset was lost, register reads %0d",
                                           limit, data));
             reg_write(REG_IDLE_LIMIT, idle_limit_now);
         end
@@ -2859,6 +2972,90 @@
         reg_expect(REG_SEED_B + 16'(4 * (fab_resets % 24)), 32'hFFFF_FFFF, seed_b[fab_resets % 24], "SEED_B after fab reset");
     endtask
 
+    // cached keys for a hit stream, looked up until a pass needs no host read
+    static task warm_stream(int c, bit [23:0] cached[$]);
+        int reads_before;
+        bit warm;
+        foreach (cached[i])
+            void'(place_key(cached[i], i % 2));
+        warm = 0;
+        for (int pass = 0; pass < 4 && !warm; pass++) begin
+            reads_before = host.reads_total;
+            gap_pct[c] = 80;
+            foreach (cached[i])
+                lookup(c, cached[i]);
+            wait_quiet(10000.0);
+            warm = host.reads_total == reads_before;
+        end
+        if (!warm)
+            fail($realtime, $sformatf("channel %0d: keys for the hit stream still fetched on the fourth pass", c));
+    endtask
+
+    // Every miss-table entry of channel 0 but entry 10 waits on the host, so a stream of hits runs through
+    // entry 10 alone and one of them is still in the bank pipeline when host_abort rises. That lookup is
+    // not ended by the cleanup and must free its entry at once, so CH_STATUS counts only the waiting ones.
+    static task case_one_free_entry();
+        localparam int ENTRIES = 37;
+        localparam int FREE_ENTRY = 10;
+        bit [23:0] waiting[$];
+        bit [23:0] cached[$];
+        bit [31:0] data;
+        realtime released;
+        realtime limit;
+        int results_before;
+        int fetches;
+        untouched_keys(cached, 6);
+        warm_stream(0, cached);
+
+        // hold every fetch, then let those of the free entry through (ARID names the entry)
+        untouched_keys(waiting, ENTRIES);
+        foreach (waiting[i]) begin
+            host.read_hold[int'(h3(waiting[i], 0))] = -1;
+            host.read_hold[int'(h3(waiting[i], 1))] = -1;
+        end
+        results_before = got_results[0];
+        gap_pct[0] = 0;
+        foreach (waiting[i])
+            lookup(0, waiting[i]);
+        limit = $realtime + 3000.0;
+        fetches = 0;
+        while (fetches < 2 * ENTRIES && $realtime < limit) begin
+            @(posedge fab_clk);
+            fetches = host.rd_id.size();
+        end
+        if (fetches != 2 * ENTRIES)
+            fail($realtime, $sformatf("channel 0: %0d fetches at the host for %0d lookups on distinct buckets", fetches, ENTRIES));
+        foreach (host.rd_id[i])
+            if (((host.rd_id[i] >> 1) & 63) == FREE_ENTRY)
+                host.read_hold[int'(host.rd_bucket[i])] = host.cycle;
+        limit = $realtime + 3000.0;
+        while (got_results[0] == results_before && $realtime < limit)
+            @(posedge core_clk);
+        if (got_results[0] != results_before + 1)
+            fail($realtime, $sformatf("channel 0: %0d results after the fetches of entry %0d were let through",
+                                      got_results[0] - results_before, FREE_ENTRY));
+
+        // Every result now comes from entry 10, whose next lookup is read on the following edge, so a reset
+        // started two cycles after a result raises host_abort while that lookup waits for the bank.
+        stream_keys[0] = cached;
+        stream_left[0] = 100000;
+        repeat (100) @(posedge core_clk);
+        @(posedge core_clk iff res_valid[0] === 1'b1);
+        repeat (2) @(posedge core_clk);
+        fab_reset_pulse(16);
+        released = $realtime;
+        reg_read(REG_CHANNEL + 16'h10, data);
+        if ($realtime - released > 28.0)
+            fail($realtime, $sformatf("CH_STATUS[0] read took until %0.1f ns after the fab reset, past the cleanup",
+                                      $realtime - released));
+        else if (data[5:0] != ENTRIES - 1)
+            fail($realtime, $sformatf("CH_STATUS[0] shows %0d live entries during the cleanup, %0d lookups were waiting on the host and hits used entry %0d",
+                                      data[5:0], ENTRIES - 1, FREE_ENTRY));
+        stop_streams();
+        recover(0);
+        wait_quiet(20000.0);
+    endtask
+
     static task test_reset_fab();
         bit [23:0] key;
         bit [23:0] src;
@@ -2956,22 +3153,8 @@
             bit [23:0] cached[$];
             bit [31:0] data;
             realtime released;
-            int reads_before;
-            bit warm;
             untouched_keys(cached, 6);
-            foreach (cached[i])
-                void'(place_key(cached[i], i % 2));
-            warm = 0;
-            for (int pass = 0; pass < 4 && !warm; pass++) begin
-                reads_before = host.reads_total;
-                gap_pct[c] = 80;
-                foreach (cached[i])
-                    lookup(c, cached[i]);
-                wait_quiet(10000.0);
-                warm = host.reads_total == reads_before;
-            end
-            if (!warm)
-                fail($realtime, $sformatf("channel %0d: keys for the hit stream still fetched on the fourth pass", c));
+            warm_stream(c, cached);
 
             host.r_lat_min = 600;
             host.r_lat_max = 800;
@@ -3000,6 +3183,8 @@
             host.r_lat_max = 60;
         end
 
+        case_one_free_entry();
+
         // misses queued across the reset; afterwards other buckets of the same sets must hit right
         for (int round = 0; round < 3; round++) begin
             bit [23:0] missing [4];
@@ -3034,6 +3219,7 @@
             end
             wait_quiet(10000.0);
         end
+        case_axi_reset_edges();
         check_counters();
     endtask
 
@@ -3055,8 +3241,16 @@
         // every reset together at its minimum length, from a running state
         random_command(pool);
         repeat (100 + $urandom_range(200)) @(posedge core_clk);
-        all_reset_pulse(8);
-        ahb_access(0, REG_ID, '0, 3'b010, data, error);
+        // a read on the first fab_clk edge after the release follows the core-reset rule
+        fork
+            all_reset_pulse(8);
+            begin
+                wait (!fab_rst_n);
+                ahb_access(0, REG_ID, '0, 3'b010, data, error);
+                if (!error && data != ID_VALUE)
+                    fail($realtime, $sformatf("ID reads %08h with OKAY on the first fab_clk edge after every reset", data));
+            end
+        join
         stop_streams();
         recover(1);
         wait_quiet(20000.0);
@@ -3102,7 +3296,7 @@
                 fab_reset_assert();
                 repeat (8) @(posedge fab_clk);
                 #(fab_period * 0.43);
-                fab_reset_release();
+                fab_release();
                 recover(0);
             end else begin
                 core_reset_assert();
@@ -3144,13 +3338,271 @@
             fab_reset_assert();
             repeat (8) @(posedge fab_clk);
             #(fab_period * 0.43);
-            fab_reset_release();
+            fab_release();
             recover(1);
             random_command(pool);
             wait_commands(5000.0);
             lookup(k % 4, pool[k]);
             wait_quiet(10000.0);
         end
+        case_min_resets(pool);
+        for (int c = 0; c < 4; c++)
+            foreach (pool[i])
+                if (i % 4 == c)
+                    lookup(c, pool[i]);
+        wait_quiet(20000.0);
+        check_counters();
+    endtask
+
+    // RESET EDGES
+    // A transfer is offered on the first edge after a reset falls, at several points of the cycle. Its
+    // ready must already be low at that edge, and the transfer must be taken and served after the reset.
+    static function void check_offer_served(int c, int tag, realtime fall_t, realtime release_t, string what);
+        if (rq_time[c][tag] >= fall_t && rq_time[c][tag] < release_t)
+            fail($realtime, $sformatf("request tag %02h offered on the first port_clk%0d edge after %s fell was taken at %0.3f ns, during the reset",
+                                      tag, c, what, rq_time[c][tag]));
+        if (rq_result_t[c][tag] < release_t)
+            fail($realtime, $sformatf("request tag %02h offered on the first port_clk%0d edge after %s fell got no result", tag, c, what));
+    endfunction
+
+    static task expect_port_ready(int c, string what);
+        if (req_ready[c] !== 1'b1)
+            fail($realtime, $sformatf("bench: req%0d_ready low at the edge before %s fell, so the case shows nothing", c, what));
+    endtask
+
+    // release 0.37 of a cycle after the first core_clk edge that still leaves 8 cycles of reset
+    static task core_release_after(realtime fall_t);
+        @(posedge core_clk);
+        while ($realtime + 0.37 * core_period - fall_t < 8.0 * core_period)
+            @(posedge core_clk);
+        #(core_period * 0.37);
+        core_reset_release();
+    endtask
+
+    static task case_port_reset_edges(bit [23:0] pool[$]);
+        real fractions [3];
+        realtime fall_t;
+        realtime release_t;
+        int tag;
+        fractions = '{0.1, 0.5, 0.9};
+        for (int c = 0; c < 4; c++)
+            foreach (fractions[k]) begin
+                gap_pct[c] = 0;
+                wait_quiet(10000.0);
+                wait_port_edge(c);
+                expect_port_ready(c, $sformatf("port_rst_n%0d", c));
+                #(port_period * fractions[k]);
+                port_reset_assert(c);
+                fall_t = $realtime;
+                tag = free_tag(c);
+                lookup(c, pool[(3 * c + k) % pool.size()]);
+                offer_request(c);
+                repeat ((fractions[k] > 0.41) ? 9 : 8) wait_port_edge(c);
+                #(port_period * 0.41);
+                set_port_reset(c, 1);
+                release_t = $realtime;
+                wait_quiet(10000.0);
+                check_offer_served(c, tag, fall_t, release_t, $sformatf("port_rst_n%0d", c));
+            end
+    endtask
+
+    static task case_core_reset_edges(bit [23:0] pool[$]);
+        real fractions [3];
+        realtime fall_t;
+        realtime release_t;
+        int tag;
+        fractions = '{0.1, 0.5, 0.9};
+        foreach (fractions[k])
+            for (int c = 0; c < 4; c++) begin
+                gap_pct[c] = 0;
+                wait_quiet(10000.0);
+                wait_port_edge(c);
+                expect_port_ready(c, "core_rst_n");
+                #(port_period * fractions[k]);
+                core_reset_assert();
+                fall_t = $realtime;
+                tag = free_tag(c);
+                lookup(c, pool[(5 * c + k) % pool.size()]);
+                offer_request(c);
+                core_release_after(fall_t);
+                release_t = $realtime;
+                recover(1);
+                wait_quiet(10000.0);
+                check_offer_served(c, tag, fall_t, release_t, "core_rst_n");
+            end
+    endtask
+
+    static task case_insert_reset_edges();
+        real fractions [3];
+        realtime fall_t;
+        realtime release_t;
+        bit ready;
+        fractions = '{0.1, 0.5, 0.9};
+        foreach (fractions[k]) begin
+            // the engine's gate forced open, so that ins_cmd_ready is high when idle
+            ctrl_write(32'h41);
+            ready = 0;
+            for (int i = 0; i < 20 && !ready; i++) begin
+                @(posedge core_clk);
+                ready = ins_cmd_ready === 1'b1;
+            end
+            if (!ready)
+                fail($realtime, "bench: ins_cmd_ready low before core_rst_n fell, so the case shows nothing");
+            #(core_period * fractions[k]);
+            core_reset_assert();
+            fall_t = $realtime;
+            // reserved, because the table base is 0 until software writes it again
+            send_command(OP_RESERVED, 24'($urandom), 24'($urandom), 24'($urandom));
+            offer_command();
+            core_release_after(fall_t);
+            release_t = $realtime;
+            if (cmd_op.size() != 0) begin
+                fail($realtime, $sformatf("insert command tag %02h offered on the first core_clk edge after core_rst_n fell was taken at %0.3f ns, during the reset",
+                                          cmd_tag[0], last_cmd_take_t));
+                abandon_commands($realtime);
+            end
+            wait_commands(5000.0);
+            if (last_cmd_take_t < release_t)
+                fail($realtime, "insert command offered on the first core_clk edge after core_rst_n fell was never taken after the reset");
+            recover(1);
+        end
+    endtask
+
+    static task case_axi_reset_edges();
+        real fractions [3];
+        string names [5];
+        int high [5];
+        bit [4:0] seen;
+        bit [23:0] key;
+        bit [23:0] other;
+        bit found;
+        realtime limit;
+        fractions = '{0.1, 0.5, 0.9};
+        names = '{"axi_arvalid", "axi_awvalid", "axi_wvalid", "axi_rready", "axi_bready"};
+        high = '{0, 0, 0, 0, 0};
+        // round 0 with the host never ready, round 1 with every address taken and the answers late
+        for (int round = 0; round < 2; round++)
+            foreach (fractions[k]) begin
+                host.ready_pct = (round == 0) ? 0 : 100;
+                host.r_lat_min = 400;
+                host.r_lat_max = 400;
+                host.b_lat_min = 400;
+                host.b_lat_max = 400;
+                key = fresh_key(-1, -1);
+                other = fresh_key(-1, -1);
+                lookup(k % 4, key);
+                send_command(OP_INSERT, other, 24'($urandom), {h3(other, 0), 2'(random_free_slot(table_read(h3(other, 0))))});
+                found = 0;
+                limit = $realtime + 3000.0;
+                while (!found && $realtime < limit) begin
+                    @(posedge fab_clk);
+                    seen = {axi_bready === 1'b1, axi_rready === 1'b1, axi_wvalid === 1'b1, axi_awvalid === 1'b1, axi_arvalid === 1'b1};
+                    found = (round == 0) ? (seen[2:0] == 3'b111) : (host.rd_id.size() != 0 && host.wr_id.size() != 0);
+                end
+                if (!found)
+                    fail($realtime, $sformatf("bench: AXI never busy as the round %0d fab reset case needs", round));
+                foreach (high[i])
+                    high[i] += seen[i];
+                #(fab_period * fractions[k]);
+                fab_reset_assert();
+                repeat (8) @(posedge fab_clk);
+                #(fab_period * 0.43);
+                fab_release();
+                host.ready_pct = 80;
+                host.r_lat_min = 20;
+                host.r_lat_max = 60;
+                host.b_lat_min = 20;
+                host.b_lat_max = 60;
+                recover(0);
+                wait_commands(5000.0);
+                wait_quiet(10000.0);
+            end
+        foreach (high[i])
+            if (high[i] == 0)
+                fail($realtime, $sformatf("bench: %s was never high when a fab reset fell", names[i]));
+    endtask
+
+    // MINIMUM RESETS
+    // each reset alone and then all together, 8 cycles of its own clock, with every port busy
+    static task case_min_resets(bit [23:0] pool[$]);
+        for (int c = 0; c < 4; c++) begin
+            stream_keys[c] = pool;
+            gap_pct[c] = 10;
+            stream_left[c] = 100000;
+        end
+        for (int c = 0; c < 4; c++) begin
+            random_command(pool);
+            repeat (60 + $urandom_range(60)) @(posedge core_clk);
+            port_reset_pulse(c, 8);
+        end
+        random_command(pool);
+        repeat (60 + $urandom_range(60)) @(posedge core_clk);
+        fab_reset_and_recover();
+        random_command(pool);
+        repeat (60 + $urandom_range(60)) @(posedge core_clk);
+        core_reset_pulse(8);
+        recover(1);
+        random_command(pool);
+        repeat (60 + $urandom_range(60)) @(posedge core_clk);
+        all_reset_pulse(8);
+        recover(1);
+
+        // overlapping, each asserted and released at its own time
+        random_command(pool);
+        repeat (60 + $urandom_range(60)) @(posedge core_clk);
+        fork
+            begin
+                #0.3;
+                core_reset_assert();
+                #(8.0 * core_period);
+                core_reset_release();
+            end
+            begin
+                #2.9;
+                fab_reset_assert();
+                #(8.0 * fab_period);
+                fab_release();
+            end
+            begin
+                #1.7;
+                port_reset_assert(0);
+                port_reset_assert(2);
+                #(8.0 * port_period);
+                set_port_reset(0, 1);
+                set_port_reset(2, 1);
+            end
+            begin
+                #7.9;
+                port_reset_assert(1);
+                #(8.0 * port_period);
+                set_port_reset(1, 1);
+                port_reset_assert(3);
+                #(8.0 * port_period);
+                set_port_reset(3, 1);
+            end
+        join
+        recover(1);
+        stop_streams();
+        wait_quiet(20000.0);
+    endtask
+
+    static task test_reset_edge(int group);
+        bit [23:0] pool[$];
+        bring_up(16);
+        make_pool(pool, 12, 8, 8, -1);
+        case (group)
+            0: case_port_reset_edges(pool);
+            1: begin
+                case_insert_reset_edges();
+                case_core_reset_edges(pool);
+            end
+            2: begin
+                case_axi_reset_edges();
+                for (int i = 0; i < 2; i++)
+                    fab_reset_and_recover();
+            end
+            default: case_min_resets(pool);
+        endcase
         for (int c = 0; c < 4; c++)
             foreach (pool[i])
                 if (i % 4 == c)
@@ -3224,6 +3676,7 @@
         test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
         seed = 1;
+    void'($value$plusargs("errors_shown=%d", error_shown));
     host.trace = $test$plusargs("trace");
     trace_ports = $test$plusargs("trace_ports");
     void'($urandom(seed));
@@ -3247,6 +3700,10 @@
         "reset_core": bench::test_reset_core();
         "reset_fab": bench::test_reset_fab();
         "reset_all": bench::test_reset_all();
+        "reset_edge_port": bench::test_reset_edge(0);
+        "reset_edge_core": bench::test_reset_edge(1);
+        "reset_edge_fab": bench::test_reset_edge(2);
+        "reset_min": bench::test_reset_edge(3);
         "random": bench::test_random();
         default: fail($realtime, $sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/clu_tb_pkg.sv b/tb/clu_tb_pkg.sv
--- a/tb/clu_tb_pkg.sv
+++ b/tb/clu_tb_pkg.sv
@@ -5,6 +5,9 @@
 // CONSTANTS
 localparam realtime NEVER = 1.0e12;
 
+// A reset that falls closer than this before an edge may or may not be seen at that edge.
+localparam realtime RESET_SETUP = 0.05;
+
 localparam int OP_INSERT = 0;
 localparam int OP_DELETE = 1;
 localparam int OP_MOVE = 2;
@@ -12,10 +15,11 @@
 
 // ERRORS
 int error_count = 0;
+int error_shown = 40;
 
 function automatic void fail(realtime now, string text);
     error_count++;
-    if (error_count <= 40)
+    if (error_count <= error_shown)
         $display("ERROR at %0.3f ns: %s", now, text);
 endfunction
 
