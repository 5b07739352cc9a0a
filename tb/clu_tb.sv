`timescale 1ns / 1ps

module clu_tb;

import clu_tb_pkg::*;

// REGISTER MAP
localparam bit [15:0] REG_ID = 16'h0000;
localparam bit [15:0] REG_CTRL = 16'h0004;
localparam bit [15:0] REG_STATUS = 16'h0008;
localparam bit [15:0] REG_IDLE_LIMIT = 16'h000C;
localparam bit [15:0] REG_BASE_LO = 16'h0010;
localparam bit [15:0] REG_BASE_HI = 16'h0014;
localparam bit [15:0] REG_SEED_A = 16'h0100;
localparam bit [15:0] REG_SEED_B = 16'h0180;
localparam bit [15:0] REG_CHANNEL = 16'h0200;

localparam bit [31:0] ID_VALUE = 32'h434C_5501;

localparam int ST_INIT_DONE = 0;
localparam int ST_HOST_QUIET = 1;
localparam int ST_RUN = 2;
localparam int ST_CLEANUP = 3;
localparam int ST_GATE = 4;
localparam int ST_INS_BUSY = 10;

localparam int GATE_BANK = 4;
localparam int GATE_INSERT = 5;

// Hit latency, counted in core_clk edges after the port_clk edge that moves the request from the
// two-entry input stage into the FIFO (one port cycle after the handshake): two synchronizer
// edges of the write pointer, the read side's registered valid, the FIFO read register, and then
// the ten edges of the pipeline.
localparam int HIT_LATENCY_BOUND = 14;

// Results may still leave for this long after an error window closes.
localparam real FAB_CLEANUP_NS = 120.0;

localparam int STEADY_SKIP = 64;

// CLOCKS
real core_period = 0.8888;
real port_period = 1.28;
real fab_period = 1.0;
reg core_clk = 0;
reg fab_clk = 0;
reg port_clk0 = 0;
reg port_clk1 = 0;
reg port_clk2 = 0;
reg port_clk3 = 0;
wire [3:0] port_clk = {port_clk3, port_clk2, port_clk1, port_clk0};
longint core_edges = 0;
longint fab_edges = 0;

initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 0.8888;
    #0.05;
    forever begin
        #(core_period / 2.0);
        core_clk = 1;
        core_edges++;
        #(core_period / 2.0);
        core_clk = 0;
    end
end

initial begin
    #0.23;
    forever begin
        #(fab_period / 2.0);
        fab_clk = 1;
        fab_edges++;
        #(fab_period / 2.0);
        fab_clk = 0;
    end
end

initial begin
    #0.11;
    forever #(port_period / 2.0) port_clk0 = ~port_clk0;
end

initial begin
    #0.47;
    forever #(port_period / 2.0) port_clk1 = ~port_clk1;
end

initial begin
    #0.79;
    forever #(port_period / 2.0) port_clk2 = ~port_clk2;
end

initial begin
    #1.02;
    forever #(port_period / 2.0) port_clk3 = ~port_clk3;
end

// RESETS
reg core_rst_n = 0;
reg fab_rst_n = 0;
// Each pin has a variable of its own: the simulator misses a change made to one element of
// a vector or array from a class method until the next clock edge.
reg port_rst_n0 = 0;
reg port_rst_n1 = 0;
reg port_rst_n2 = 0;
reg port_rst_n3 = 0;

function automatic bit port_rst_n(int c);
    case (c)
        0: return port_rst_n0;
        1: return port_rst_n1;
        2: return port_rst_n2;
        default: return port_rst_n3;
    endcase
endfunction

function automatic void set_port_reset(int c, bit level);
    case (c)
        0: port_rst_n0 = level;
        1: port_rst_n1 = level;
        2: port_rst_n2 = level;
        default: port_rst_n3 = level;
    endcase
endfunction

// PORTS
reg [3:0] req_valid = 4'b0000;
reg [3:0][23:0] req_id = '0;
reg [3:0][7:0] req_tag = '0;
wire req_ready [4];
wire res_valid [4];
wire res_hit [4];
wire res_err [4];
wire [23:0] res_handle [4];
wire [7:0] res_tag [4];

reg ins_cmd_valid = 0;
wire ins_cmd_ready;
reg [1:0] ins_cmd_op = '0;
reg [23:0] ins_cmd_key = '0;
reg [23:0] ins_cmd_src = '0;
reg [23:0] ins_cmd_dst = '0;
reg [7:0] ins_cmd_tag = '0;
wire ins_done_valid;
wire [7:0] ins_done_tag;
wire ins_done_err;

wire axi_arvalid;
wire axi_arready;
wire [9:0] axi_arid;
wire [47:0] axi_araddr;
wire axi_rvalid;
wire axi_rready;
wire [9:0] axi_rid;
wire [127:0] axi_rdata;
wire [1:0] axi_rresp;
wire axi_awvalid;
wire axi_awready;
wire [9:0] axi_awid;
wire [47:0] axi_awaddr;
wire axi_wvalid;
wire axi_wready;
wire [127:0] axi_wdata;
wire [15:0] axi_wstrb;
wire axi_bvalid;
wire axi_bready;
wire [9:0] axi_bid;
wire [1:0] axi_bresp;

reg ahb_hsel = 0;
reg [15:0] ahb_haddr = '0;
reg [1:0] ahb_htrans = '0;
reg ahb_hwrite = 0;
reg [2:0] ahb_hsize = 3'b010;
reg [31:0] ahb_hwdata = '0;
wire ahb_hready;
wire ahb_hreadyout;
wire ahb_hresp;
wire [31:0] ahb_hrdata;
reg ahb_dut_phase = 0;      // the data phase on the bus is the locator's
reg ahb_other_ready = 1;    // another slave's HREADYOUT
assign ahb_hready = ahb_dut_phase ? ahb_hreadyout : ahb_other_ready;

wire [19:0] scan_out;

// DESIGN
clu_top dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .port_clk0      (port_clk0),
    .port_clk1      (port_clk1),
    .port_clk2      (port_clk2),
    .port_clk3      (port_clk3),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .port_rst_n0    (port_rst_n0),
    .port_rst_n1    (port_rst_n1),
    .port_rst_n2    (port_rst_n2),
    .port_rst_n3    (port_rst_n3),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_id        (req_id[0]),
    .req0_tag       (req_tag[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_id        (req_id[1]),
    .req1_tag       (req_tag[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_id        (req_id[2]),
    .req2_tag       (req_tag[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_id        (req_id[3]),
    .req3_tag       (req_tag[3]),
    .res0_valid     (res_valid[0]),
    .res0_hit       (res_hit[0]),
    .res0_err       (res_err[0]),
    .res0_handle    (res_handle[0]),
    .res0_tag       (res_tag[0]),
    .res1_valid     (res_valid[1]),
    .res1_hit       (res_hit[1]),
    .res1_err       (res_err[1]),
    .res1_handle    (res_handle[1]),
    .res1_tag       (res_tag[1]),
    .res2_valid     (res_valid[2]),
    .res2_hit       (res_hit[2]),
    .res2_err       (res_err[2]),
    .res2_handle    (res_handle[2]),
    .res2_tag       (res_tag[2]),
    .res3_valid     (res_valid[3]),
    .res3_hit       (res_hit[3]),
    .res3_err       (res_err[3]),
    .res3_handle    (res_handle[3]),
    .res3_tag       (res_tag[3]),
    .ins_cmd_valid  (ins_cmd_valid),
    .ins_cmd_ready  (ins_cmd_ready),
    .ins_cmd_op     (ins_cmd_op),
    .ins_cmd_key    (ins_cmd_key),
    .ins_cmd_src    (ins_cmd_src),
    .ins_cmd_dst    (ins_cmd_dst),
    .ins_cmd_tag    (ins_cmd_tag),
    .ins_done_valid (ins_done_valid),
    .ins_done_tag   (ins_done_tag),
    .ins_done_err   (ins_done_err),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
);

clu_host_model host (
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
);


// BENCH STATE
string test_name = "workload";
int seed = 1;
bit checks_on = 0;
bit trace_ports = 0;
bit core_in_reset = 1;
int core_reset_edges = 0;
bit ready_forbidden = 1;            // lookups not enabled since the last core reset
realtime ready_forbidden_from = 0.0;
bit [31:0] ctrl_shadow = '0;
bit [47:0] table_base = '0;
int port_low_edges [4] = '{0, 0, 0, 0};
bit [21:0] saved_seed_a [24];
bit [21:0] saved_seed_b [24];
real watchdog_ns = 60000.0;

// requests by channel and tag
bit rq_open [4][256];
bit rq_maybe [4][256];              // a port reset may have dropped it
bit rq_doomed [4][256];             // lost to a core reset
int rq_must [4][256];               // outcome a directed case requires
int must_now [4] = '{0, 0, 0, 0};
realtime early_err_before = 0.0;    // lookups taken before this and answered before the next
realtime early_err_until = 0.0;     // time were ended by the fab-reset cleanup

localparam int MUST_ANY = 0;
localparam int MUST_ERR = 1;
localparam int MUST_HIT = 2;
bit [23:0] rq_key [4][256];
bit [21:0] rq_bucket_a [4][256];
bit [21:0] rq_bucket_b [4][256];
realtime rq_time [4][256];
longint rq_edge [4][256];
longint rq_write_edge [4][256];
bit probe_pending [4] = '{0, 0, 0, 0};
int probe_tag [4] = '{0, 0, 0, 0};
int accepted [4] = '{0, 0, 0, 0};
bit set_used [int];
bit key_used [int];
int fab_resets = 0;
int key_draws = 0;
int idle_limit_now = 16;

// traffic
bit [23:0] send_q [4][$];
bit [23:0] stream_keys [4][$];
int stream_left [4] = '{0, 0, 0, 0};
int gap_pct [4] = '{0, 0, 0, 0};

// results since the last core reset
int got_results [4] = '{0, 0, 0, 0};
int got_hits [4] = '{0, 0, 0, 0};
int got_misses [4] = '{0, 0, 0, 0};
int got_errors [4] = '{0, 0, 0, 0};
int all_results = 0;
int all_hits = 0;
int all_errors = 0;

// steady state and latency
bit steady_on = 0;
longint steady_first [4] = '{0, 0, 0, 0};
longint steady_last [4] = '{0, 0, 0, 0};
realtime steady_first_t = 0.0;
realtime steady_last_t = 0.0;
int steady_count [4] = '{0, 0, 0, 0};
int steady_seen [4] = '{0, 0, 0, 0};
int steady_not_hit = 0;
int steady_gap [4] = '{0, 0, 0, 0};
realtime steady_gap_t [4] = '{0.0, 0.0, 0.0, 0.0};
bit latency_probe = 0;
int latency_max = 0;
int latency_min = 1000;
int latency_port_max = 0;
int latency_samples = 0;

// insert commands
int iq_op[$];
bit [23:0] iq_key[$];
bit [23:0] iq_src[$];
bit [23:0] iq_dst[$];
bit [7:0] ins_next_tag = '0;
bit insert_gated = 0;               // the engine's gate is known to be closed
realtime port_hold_from = NEVER;    // req_ready must be low from here (fab reset)
realtime ins_hold_from = NEVER;     // ins_cmd_ready must be low from here (fab-reset cleanup)
realtime hold_until = 0.0;          // until here
int commands_sent = 0;
longint offer_edge = 0;
int take_edges = 0;

initial begin
    for (int c = 0; c < 4; c++)
        for (int t = 0; t < 256; t++) begin
            rq_open[c][t] = 0;
            rq_maybe[c][t] = 0;
            rq_doomed[c][t] = 0;
            rq_must[c][t] = MUST_ANY;
            rq_key[c][t] = '0;
            rq_bucket_a[c][t] = '0;
            rq_bucket_b[c][t] = '0;
            rq_time[c][t] = 0.0;
            rq_edge[c][t] = 0;
        end
    for (int i = 0; i < 24; i++) begin
        saved_seed_a[i] = '0;
        saved_seed_b[i] = '0;
    end
end

// PORT DRIVERS
function automatic int free_tag(int c);
    for (int n = 0; n < 256; n++) begin
        int t;
        t = (int'(req_tag[c]) + 1 + n) % 256;
        if (!rq_open[c][t])
            return t;
    end
    return -1;
endfunction

function automatic void mark_sets(bit [23:0] key);
    set_used[int'(h3(key, 0) & 22'h3FF)] = 1;
    set_used[int'(h3(key, 1) & 22'h3FF)] = 1;
endfunction

task automatic take_request(int c, realtime now);
    int t;
    t = int'(req_tag[c]);
    if (rq_open[c][t])
        fail(now, $sformatf("bench reused tag %02h on channel %0d", t, c));
    rq_open[c][t] = 1;
    rq_key[c][t] = req_id[c];
    rq_bucket_a[c][t] = h3(req_id[c], 0);
    rq_bucket_b[c][t] = h3(req_id[c], 1);
    rq_time[c][t] = now;
    rq_edge[c][t] = core_edges;
    if (latency_probe) begin
        probe_pending[c] = 1;
        probe_tag[c] = t;
    end
    rq_maybe[c][t] = !port_rst_n(c);
    rq_doomed[c][t] = core_in_reset;
    rq_must[c][t] = must_now[c];
    accepted[c]++;
    mark_sets(req_id[c]);
endtask

task automatic offer_request(int c);
    int t;
    bit [23:0] key;
    if (send_q[c].size() == 0 && stream_left[c] == 0)
        return;
    if (gap_pct[c] != 0 && $urandom_range(99) < gap_pct[c])
        return;
    t = free_tag(c);
    if (t < 0)
        return;
    if (send_q[c].size() != 0) begin
        key = send_q[c].pop_front();
    end else begin
        key = stream_keys[c][$urandom_range(stream_keys[c].size() - 1)];
        stream_left[c]--;
    end
    req_valid[c] <= 1;
    req_id[c] <= key;
    req_tag[c] <= 8'(t);
endtask

task automatic port_edge(int c);
    realtime now;
    now = $realtime;
    if (checks_on) begin
        if ($isunknown(req_ready[c]))
            fail(now, $sformatf("req%0d_ready unknown", c));
        if (!port_rst_n(c) && port_low_edges[c] >= 1 && req_ready[c] === 1'b1)
            fail(now, $sformatf("req%0d_ready high while port_rst_n%0d is asserted", c, c));
        if (now >= port_hold_from && now <= hold_until && req_ready[c] === 1'b1)
            fail(now, $sformatf("req%0d_ready high while a fab reset or its cleanup keeps RUN low", c));
        if (ready_forbidden && now >= ready_forbidden_from && req_ready[c] === 1'b1)
            fail(now, $sformatf("req%0d_ready high while lookups are not enabled (core reset or LOOKUP_EN low)", c));
    end
    if (trace_ports && (!port_rst_n(c) || port_low_edges[c] != 0))
        $display("%0.3f ns port %0d: rst_n %0d valid %0d ready %0d", now, c, port_rst_n(c), req_valid[c], req_ready[c]);
    port_low_edges[c] = port_rst_n(c) ? 0 : port_low_edges[c] + 1;
    if (probe_pending[c]) begin
        rq_write_edge[c][probe_tag[c]] = core_edges;
        probe_pending[c] = 0;
    end
    if (req_valid[c] && req_ready[c] === 1'b1) begin
        take_request(c, now);
        req_valid[c] <= 0;
        offer_request(c);
    end else if (!req_valid[c]) begin
        offer_request(c);
    end
endtask

always @(posedge port_clk0) port_edge(0);
always @(posedge port_clk1) port_edge(1);
always @(posedge port_clk2) port_edge(2);
always @(posedge port_clk3) port_edge(3);

task automatic wait_port_edge(int c);
    case (c)
        0: @(posedge port_clk0);
        1: @(posedge port_clk1);
        2: @(posedge port_clk2);
        default: @(posedge port_clk3);
    endcase
endtask

// RESULT MONITORS
task automatic take_result(int c, realtime now);
    int t;
    string why;
    bit hit;
    bit err;
    bit [23:0] handle;
    hit = res_hit[c];
    err = res_err[c];
    handle = res_handle[c];
    t = int'(res_tag[c]);
    if ($isunknown({res_hit[c], res_err[c], res_handle[c], res_tag[c]})) begin
        fail(now, $sformatf("res%0d fields unknown with res%0d_valid", c, c));
        return;
    end
    if (!rq_open[c][t]) begin
        fail(now, $sformatf("res%0d result with tag %02h matches no open request", c, t));
        return;
    end
    why = judge_lookup(c, rq_key[c][t], rq_bucket_a[c][t], rq_bucket_b[c][t], rq_time[c][t], now, hit, err, handle);
    if (why == "" && rq_must[c][t] == MUST_ERR && !err)
        why = $sformatf("hit %0d err 0, the case requires err", hit);
    if (why == "" && rq_time[c][t] < early_err_before && now < early_err_until && !err)
        why = $sformatf("hit %0d err 0 shortly after a fab reset that ended every lookup waiting on the host", hit);
    if (why == "" && rq_must[c][t] == MUST_HIT && !hit)
        why = $sformatf("err %0d hit 0, the case requires a hit", err);
    if (why != "")
        fail(now, $sformatf("res%0d tag %02h key %06h (requested at %0.3f ns): %s", c, t, rq_key[c][t], rq_time[c][t], why));
    if (latency_probe) begin
        int edges;
        int from_handshake;
        edges = int'(core_edges - 1 - rq_write_edge[c][t]);
        from_handshake = int'(core_edges - 1 - rq_edge[c][t]);
        latency_samples++;
        if (edges > latency_max)
            latency_max = edges;
        if (edges < latency_min)
            latency_min = edges;
        if (from_handshake > latency_port_max)
            latency_port_max = from_handshake;
        if (!hit)
            fail(now, $sformatf("latency probe on channel %0d did not hit", c));
        if (edges > HIT_LATENCY_BOUND)
            fail(now, $sformatf("cache hit on channel %0d took %0d core edges from the FIFO write to the result register, bound %0d",
                                c, edges, HIT_LATENCY_BOUND));
    end
    // the first results of a stream fill the FIFO and the pipeline, and are not the steady state
    if (steady_on)
        steady_seen[c]++;
    if (steady_on && steady_seen[c] > STEADY_SKIP) begin
        if (steady_count[c] == 0)
            steady_first[c] = core_edges;
        if (steady_first_t == 0.0)
            steady_first_t = now;
        if (trace_ports && steady_count[c] != 0 && core_edges - steady_last[c] != 2)
            $display("%0.3f ns steady channel %0d: %0d cycles since the last result", now, c, core_edges - steady_last[c]);
        if (steady_count[c] != 0 && int'(core_edges - steady_last[c]) > steady_gap[c]) begin
            steady_gap[c] = int'(core_edges - steady_last[c]);
            steady_gap_t[c] = now;
        end
        steady_last[c] = core_edges;
        steady_last_t = now;
        steady_count[c]++;
        if (!hit)
            steady_not_hit++;
    end
    got_results[c]++;
    all_results++;
    if (hit) begin
        got_hits[c]++;
        all_hits++;
    end else if (err) begin
        got_errors[c]++;
        all_errors++;
    end else begin
        got_misses[c]++;
    end
    rq_open[c][t] = 0;
    rq_maybe[c][t] = 0;
    rq_doomed[c][t] = 0;
endtask

task automatic result_edge(int c, realtime now);
    if ($isunknown(res_valid[c])) begin
        fail(now, $sformatf("res%0d_valid unknown", c));
        return;
    end
    if (res_valid[c] !== 1'b1)
        return;
    if (core_in_reset && core_reset_edges >= 2)
        fail(now, $sformatf("res%0d_valid during core reset", c));
    take_result(c, now);
endtask

// INSERT COMMAND DRIVER
task automatic offer_command();
    if (iq_op.size() == 0)
        return;
    ins_cmd_valid <= 1;
    ins_cmd_op <= 2'(iq_op.pop_front());
    ins_cmd_key <= iq_key.pop_front();
    ins_cmd_src <= iq_src.pop_front();
    ins_cmd_dst <= iq_dst.pop_front();
    ins_cmd_tag <= ins_next_tag;
    ins_next_tag <= ins_next_tag + 1;
    offer_edge = core_edges;
endtask

task automatic insert_edge(realtime now);
    if (checks_on) begin
        if ($isunknown(ins_cmd_ready))
            fail(now, "ins_cmd_ready unknown");
        if (core_in_reset && core_reset_edges >= 2 && ins_cmd_ready === 1'b1)
            fail(now, "ins_cmd_ready high during core reset");
        if (insert_gated && ins_cmd_ready === 1'b1)
            fail(now, "ins_cmd_ready high while the insert engine is gated");
        if (cmd_op.size() != 0 && ins_cmd_ready === 1'b1)
            fail(now, $sformatf("ins_cmd_ready high while command tag %02h is in hand", cmd_tag[0]));
        if (now >= ins_hold_from && now <= hold_until && ins_cmd_ready === 1'b1)
            fail(now, "ins_cmd_ready high during the fab-reset cleanup");
    end
    if (ins_cmd_valid && ins_cmd_ready === 1'b1) begin
        if (trace_ports)
            $display("%0.3f ns command op %0d key %06h src %06h dst %06h tag %02h", now, ins_cmd_op, ins_cmd_key, ins_cmd_src, ins_cmd_dst, ins_cmd_tag);
        cmd_accept(int'(ins_cmd_op), ins_cmd_key, ins_cmd_src, ins_cmd_dst, ins_cmd_tag, now);
        commands_sent++;
        take_edges = int'(core_edges - offer_edge);
        if (trace_ports)
            $display("%0.3f ns command taken %0d edges after it was offered", now, take_edges);
        ins_cmd_valid <= 0;
        offer_command();
    end else if (!ins_cmd_valid) begin
        offer_command();
    end
endtask

task automatic done_edge(realtime now);
    if ($isunknown(ins_done_valid)) begin
        fail(now, "ins_done_valid unknown");
        return;
    end
    if (ins_done_valid !== 1'b1)
        return;
    if (core_in_reset && core_reset_edges >= 2)
        fail(now, "ins_done_valid during core reset");
    if ($isunknown({ins_done_tag, ins_done_err})) begin
        fail(now, "ins_done fields unknown");
        return;
    end
    cmd_done(ins_done_tag, ins_done_err, now);
endtask

always @(posedge core_clk) begin
    realtime now;
    now = $realtime;
    if (!core_rst_n)
        core_reset_edges++;
    if (checks_on) begin
        for (int c = 0; c < 4; c++)
            result_edge(c, now);
        done_edge(now);
    end
    insert_edge(now);
end

// AR IDS IN A WINDOW
// While set, every read ID may appear once on AR.
bit arid_watch = 0;
bit arid_seen [int];
string arid_window = "";

always @(posedge fab_clk) begin
    if (arid_watch && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (arid_seen.exists(int'(axi_arid)))
            fail($realtime, $sformatf("ARID %03h issued twice %s", axi_arid, arid_window));
        arid_seen[int'(axi_arid)] = 1;
    end
end

// AHB MASTER
// One process drives the bus. Tests hand it a transfer and wait, which keeps every call small.
localparam int AHB_SINGLE = 0;
localparam int AHB_WRITE_READ = 1;
localparam int AHB_OTHER_SLAVE = 2;
localparam int AHB_STALLED_READ = 3;
localparam int AHB_IDLE_SELECTED = 4;

bit ahb_lock = 0;
bit ahb_go = 0;
int ahb_kind = AHB_SINGLE;
bit ahb_write = 0;
bit [15:0] ahb_addr = '0;
bit [15:0] ahb_addr2 = '0;
bit [31:0] ahb_wdata = '0;
bit [2:0] ahb_size = 3'b010;
bit [31:0] ahb_rdata = '0;
bit ahb_error = 0;
realtime ahb_done_t = 0.0;
int ahb_last_waited = 0;

// The bus is driven from a clocked block. A process that waits on the clock inside a task
// can see its nonblocking writes land before the design samples the same edge.
localparam int AHB_IDLE = 0;
localparam int AHB_ADDRESS = 1;
localparam int AHB_DATA = 2;
localparam int AHB_WRITE_DATA = 3;
localparam int AHB_OTHER_DATA = 4;
localparam int AHB_IDLE_DATA = 5;

int ahb_state = AHB_IDLE;
int ahb_waited = 0;
int ahb_stall = 0;
bit ahb_first_error = 0;
bit [15:0] ahb_phase_addr = '0;
bit ahb_phase_write = 0;

// one edge of a data phase; returns 1 at the edge that ends it
function automatic bit ahb_data_edge(output bit [31:0] rdata, output bit error);
    realtime now;
    now = $realtime;
    rdata = '0;
    error = 0;
    ahb_waited++;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail(now, $sformatf("AHB HREADYOUT or HRESP unknown (address %04h)", ahb_phase_addr));
    end else if (ahb_hreadyout) begin
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (ahb_hresp && !ahb_first_error)
            fail(now, $sformatf("AHB ERROR response to %04h without its first cycle", ahb_phase_addr));
        if (!ahb_hresp && !ahb_phase_write && $isunknown(ahb_hrdata))
            fail(now, $sformatf("AHB read data of %04h unknown", ahb_phase_addr));
        return 1;
    end else if (ahb_hresp) begin
        ahb_first_error = 1;
    end else if (ahb_first_error) begin
        fail(now, $sformatf("AHB HRESP fell inside the ERROR response to %04h", ahb_phase_addr));
    end
    if (ahb_waited > 400) begin
        fail(now, $sformatf("AHB %s of %04h hangs", ahb_phase_write ? "write" : "read", ahb_phase_addr));
        error = 1;
        return 1;
    end
    return 0;
endfunction

function automatic void ahb_finish(bit [31:0] rdata, bit error);
    ahb_rdata = rdata;
    ahb_error = error;
    if (trace_ports)
        $display("%0.3f ns AHB kind %0d %s %04h wdata %08h size %0d: rdata %08h error %0d", $realtime, ahb_kind,
                 ahb_write ? "write" : "read", ahb_addr, ahb_wdata, ahb_size, rdata, error);
    ahb_state = AHB_IDLE;
    ahb_done_t = $realtime;
    ahb_last_waited = ahb_waited;
    ahb_go = 0;
endfunction

// The host's AHB master is reset with fab_rst_n through a two-flop synchronizer of its own (interface,
// Resets), so its first address phase after a fab reset is sampled on the third fab_clk edge, the earliest
// that the specification allows.
bit [1:0] ahb_master_sync = 2'b00;

always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
        ahb_master_sync <= 2'b00;
    else
        ahb_master_sync <= {ahb_master_sync[0], 1'b1};
end

always @(posedge fab_clk) begin
    bit [31:0] rdata;
    bit error;
    if (checks_on && fab_rst_n && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail($realtime, "AHB HREADYOUT or HRESP unknown");
    case (ahb_state)
        AHB_IDLE: begin
            if (ahb_go && ahb_master_sync[0]) begin
                ahb_waited = 0;
                ahb_first_error = 0;
                ahb_phase_addr = ahb_addr;
                ahb_phase_write = ahb_write;
                ahb_htrans <= 2'b10;
                ahb_haddr <= ahb_addr;
                ahb_hwrite <= ahb_write;
                ahb_hsize <= ahb_size;
                if (ahb_kind == AHB_IDLE_SELECTED) begin
                    // IDLE with the slave selected gets a zero-wait OKAY
                    ahb_hsel <= 1;
                    ahb_htrans <= 2'b00;
                    ahb_state = AHB_IDLE_DATA;
                end else if (ahb_kind == AHB_OTHER_SLAVE) begin
                    // a transfer to another slave on the same bus, which the locator must ignore
                    ahb_hsel <= 0;
                    ahb_stall = 4;
                    ahb_state = AHB_OTHER_DATA;
                end else begin
                    ahb_hsel <= 1;
                    ahb_stall = (ahb_kind == AHB_STALLED_READ) ? 4 : 0;
                    if (ahb_stall != 0)
                        ahb_other_ready <= 0;
                    ahb_state = AHB_ADDRESS;
                end
            end
        end

        // address phase, held while another slave's data phase stalls the bus
        AHB_ADDRESS: begin
            ahb_waited++;
            if (ahb_stall != 0) begin
                ahb_stall--;
                if (ahb_stall == 0)
                    ahb_other_ready <= 1;
            end else if (ahb_hready === 1'b1) begin
                ahb_hwdata <= ahb_wdata;
                ahb_dut_phase <= 1;
                ahb_waited = 0;
                if (ahb_kind == AHB_WRITE_READ) begin
                    // the read's address phase overlaps the write's data phase
                    ahb_haddr <= ahb_addr2;
                    ahb_hwrite <= 0;
                    ahb_state = AHB_WRITE_DATA;
                end else begin
                    ahb_hsel <= 0;
                    ahb_htrans <= 2'b00;
                    ahb_state = AHB_DATA;
                end
            end else if (ahb_waited > 100) begin
                fail($realtime, $sformatf("AHB address phase of %04h never accepted", ahb_addr));
                ahb_hsel <= 0;
                ahb_htrans <= 2'b00;
                ahb_finish('0, 1);
            end
        end

        AHB_WRITE_DATA: begin
            if (ahb_data_edge(rdata, error)) begin
                if (error)
                    fail($realtime, $sformatf("pipelined write to %04h got ERROR", ahb_addr));
                ahb_hsel <= 0;
                ahb_htrans <= 2'b00;
                ahb_waited = 0;
                ahb_first_error = 0;
                ahb_phase_addr = ahb_addr2;
                ahb_phase_write = 0;
                ahb_state = AHB_DATA;
            end
        end

        AHB_DATA: begin
            if (ahb_data_edge(rdata, error)) begin
                ahb_dut_phase <= 0;
                ahb_finish(rdata, error);
            end
        end

        AHB_IDLE_DATA: begin
            ahb_hsel <= 0;
            ahb_dut_phase <= 1;
            ahb_state = AHB_DATA;
            ahb_waited = 0;
        end

        AHB_OTHER_DATA: begin
            ahb_htrans <= 2'b00;
            ahb_hwdata <= ahb_wdata;
            if (ahb_stall == 4)
                ahb_other_ready <= 0;
            ahb_stall--;
            if (ahb_stall == 0) begin
                ahb_other_ready <= 1;
                ahb_finish('0, 0);
            end
        end

        default: ahb_state = AHB_IDLE;
    endcase
end


// FAB RESET WINDOWS
// RUN falls once the core side sees the fab reset and the port side sees RUN; both come back
// 32 core cycles after the core side sees the release.
function automatic void fab_reset_assert();
    realtime now;
    now = $realtime;
    fab_rst_n = 0;
    fab_reset_begin(now);
    port_hold_from = now + 4.0 * core_period + 4.0 * port_period;
    ins_hold_from = now + 4.0 * core_period;
    hold_until = NEVER;
    $display("%0.3f ns: fab_rst_n asserted", now);
endfunction

function automatic void fab_reset_release();
    realtime now;
    now = $realtime;
    fab_rst_n = 1;
    fab_reset_end(now + FAB_CLEANUP_NS);
    hold_until = now + 30.0 * core_period;
    $display("%0.3f ns: fab_rst_n released", now);
endfunction

// TEST SEQUENCES
// Class methods are compiled once each, where module tasks would be copied into every caller.
class bench;

    // RESETS
    static function void core_reset_assert();
        realtime now;
        now = $realtime;
        core_rst_n = 0;
        core_in_reset = 1;
        core_reset_edges = 0;
        $display("%0.3f ns: core_rst_n asserted", now);
        for (int c = 0; c < 4; c++) begin
            for (int t = 0; t < 256; t++)
                if (rq_open[c][t])
                    rq_doomed[c][t] = 1;
            got_results[c] = 0;
            got_hits[c] = 0;
            got_misses[c] = 0;
            got_errors[c] = 0;
        end
        abandon_commands(now);
        host.core_reset_begin();
        clear_seeds();
        ctrl_shadow = '0;
        idle_limit_now = 16;
        ready_forbidden = 1;
        ready_forbidden_from = now + 6.0 * port_period;
        insert_gated = 0;
    endfunction

    static function void core_reset_release();
        core_rst_n = 1;
        core_in_reset = 0;
        host.core_reset_end($realtime);
        $display("%0.3f ns: core_rst_n released", $realtime);
        for (int c = 0; c < 4; c++)
            for (int t = 0; t < 256; t++)
                if (rq_open[c][t] && rq_doomed[c][t]) begin
                    rq_open[c][t] = 0;
                    rq_doomed[c][t] = 0;
                    rq_maybe[c][t] = 0;
                end
    endfunction

    static task core_reset_pulse(int cycles);
        @(posedge core_clk);
        #(core_period * 0.37);
        core_reset_assert();
        repeat (cycles) @(posedge core_clk);
        #(core_period * 0.37);
        core_reset_release();
    endtask

    static function void port_reset_assert(int c);
        set_port_reset(c, 0);
        $display("%0.3f ns: port_rst_n%0d asserted", $realtime, c);
        for (int t = 0; t < 256; t++)
            if (rq_open[c][t])
                rq_maybe[c][t] = 1;
    endfunction

    static task port_reset_pulse(int c, int cycles);
        wait_port_edge(c);
        #(port_period * 0.41);
        port_reset_assert(c);
        repeat (cycles) wait_port_edge(c);
        #(port_period * 0.41);
        set_port_reset(c, 1);
        $display("%0.3f ns: port_rst_n%0d released", $realtime, c);
    endtask

    static task fab_reset_pulse(int cycles);
        @(posedge fab_clk);
        #(fab_period * 0.43);
        fab_reset_assert();
        repeat (cycles) @(posedge fab_clk);
        #(fab_period * 0.43);
        fab_reset_release();
    endtask

    // every reset asserted at once, each released after its own clock's cycles
    static task all_reset_pulse(int cycles);
        @(posedge core_clk);
        #(core_period * 0.37);
        core_reset_assert();
        for (int c = 0; c < 4; c++)
            port_reset_assert(c);
        fab_reset_assert();
        fork
            begin
                repeat (cycles) @(posedge core_clk);
                #(core_period * 0.37);
                core_reset_release();
            end
            begin
                repeat (cycles) @(posedge fab_clk);
                #(fab_period * 0.43);
                fab_reset_release();
            end
            begin
                repeat (cycles) @(posedge port_clk0);
                #(port_period * 0.41);
                set_port_reset(0, 1);
            end
            begin
                repeat (cycles) @(posedge port_clk1);
                #(port_period * 0.41);
                set_port_reset(1, 1);
            end
            begin
                repeat (cycles) @(posedge port_clk2);
                #(port_period * 0.41);
                set_port_reset(2, 1);
            end
            begin
                repeat (cycles) @(posedge port_clk3);
                #(port_period * 0.41);
                set_port_reset(3, 1);
            end
        join
    endtask

    static task ahb_transfer(int kind, bit write, bit [15:0] addr, bit [15:0] addr2, bit [31:0] wdata, bit [2:0] size,
                             output bit [31:0] rdata, output bit error);
        while (ahb_lock)
            @(posedge fab_clk);
        ahb_lock = 1;
        ahb_kind = kind;
        ahb_write = write;
        ahb_addr = addr;
        ahb_addr2 = addr2;
        ahb_wdata = wdata;
        ahb_size = size;
        ahb_go = 1;
        wait (!ahb_go);
        rdata = ahb_rdata;
        error = ahb_error;
        ahb_lock = 0;
    endtask

    static task ahb_access(bit write, bit [15:0] addr, bit [31:0] wdata, bit [2:0] size,
                           output bit [31:0] rdata, output bit error);
        ahb_transfer(AHB_SINGLE, write, addr, '0, wdata, size, rdata, error);
    endtask

    static task ahb_write_then_read(bit [15:0] waddr, bit [31:0] wdata, bit [15:0] raddr, output bit [31:0] rdata);
        bit error;
        ahb_transfer(AHB_WRITE_READ, 1, waddr, raddr, wdata, 3'b010, rdata, error);
        if (error)
            fail($realtime, $sformatf("pipelined read of %04h got ERROR", raddr));
    endtask

    static task ahb_other_write(bit [15:0] addr, bit [31:0] wdata);
        bit [31:0] rdata;
        bit error;
        ahb_transfer(AHB_OTHER_SLAVE, 1, addr, '0, wdata, 3'b010, rdata, error);
    endtask

    static task reg_write(bit [15:0] addr, bit [31:0] data);
        bit [31:0] rdata;
        bit error;
        if (addr == REG_IDLE_LIMIT)
            idle_limit_now = data[15:0];
        ahb_access(1, addr, data, 3'b010, rdata, error);
        if (error)
            fail($realtime, $sformatf("AHB write of %08h to %04h got ERROR", data, addr));
    endtask

    static task reg_read(bit [15:0] addr, output bit [31:0] data);
        bit error;
        ahb_access(0, addr, '0, 3'b010, data, error);
        if (error)
            fail($realtime, $sformatf("AHB read of %04h got ERROR", addr));
    endtask

    static task reg_expect(bit [15:0] addr, bit [31:0] mask, bit [31:0] value, string what);
        bit [31:0] data;
        reg_read(addr, data);
        if ((data & mask) !== (value & mask))
            fail($realtime, $sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    endtask

    // right after a core reset the register file may still refuse accesses
    static task read_until_accepted(bit [15:0] addr, output bit [31:0] data, output bit error);
        error = 1;
        for (int i = 0; i < 40 && error; i++)
            ahb_access(0, addr, '0, 3'b010, data, error);
    endtask

    static task ctrl_write(bit [31:0] value);
        if (value[0])
            ready_forbidden = 0;
        reg_write(REG_CTRL, value);
        if (!value[0] && !ready_forbidden) begin
            ready_forbidden = 1;
            ready_forbidden_from = $realtime + 40.0;
        end
        ctrl_shadow = value;
    endtask

    static task status_read(output bit [31:0] data);
        reg_read(REG_STATUS, data);
    endtask

    static task wait_status(int bit_index, bit value, real timeout_ns, string what);
        bit [31:0] data;
        realtime limit;
        limit = $realtime + timeout_ns;
        status_read(data);
        while (!(data[bit_index] == value) && $realtime <= limit) begin
            repeat (8) @(posedge fab_clk);
            status_read(data);
        end
        if (!(data[bit_index] == value))
            fail($realtime, $sformatf("%s: STATUS %08h, bit %0d never became %0d", what, data, bit_index, value));
    endtask

    static task wait_gates_closed(bit [5:0] mask, real timeout_ns, string what);
        bit [31:0] data;
        realtime limit;
        limit = $realtime + timeout_ns;
        status_read(data);
        while (!((data[9:4] & mask) == 0) && $realtime <= limit) begin
            repeat (8) @(posedge fab_clk);
            status_read(data);
        end
        if (!((data[9:4] & mask) == 0))
            fail($realtime, $sformatf("%s: gates %06b still open (STATUS %08h)", what, data[9:4] & mask, data));
    endtask

    // CONFIGURATION
    static function void random_seeds();
        for (int i = 0; i < 24; i++) begin
            saved_seed_a[i] = 22'($urandom);
            saved_seed_b[i] = 22'($urandom);
        end
    endfunction

    static task write_seeds();
        for (int i = 0; i < 24; i++) begin
            seed_a[i] = saved_seed_a[i];
            seed_b[i] = saved_seed_b[i];
        end
        for (int i = 0; i < 24; i++) begin
            reg_write(REG_SEED_A + 16'(4 * i), {10'b0, saved_seed_a[i]});
            reg_write(REG_SEED_B + 16'(4 * i), {10'b0, saved_seed_b[i]});
        end
    endtask

    static task configure(int idle_limit);
        bit [31:0] data;
        bit error;
        read_until_accepted(REG_ID, data, error);
        if (error || data != ID_VALUE)
            fail($realtime, $sformatf("ID reads %08h (error %0d) after reset", data, error));
        wait_status(ST_INIT_DONE, 1, 3000.0, "tag clear after core reset");
        reg_write(REG_BASE_LO, table_base[31:0]);
        reg_write(REG_BASE_HI, {16'b0, table_base[47:32]});
        host.base_addr = table_base;
        write_seeds();
        reg_write(REG_IDLE_LIMIT, idle_limit);
        ctrl_write(32'h1);
        wait_status(ST_RUN, 1, 3000.0, "lookups running after configuration");
    endtask

    static task bring_up(int idle_limit);
        bit [31:0] data;
        bit error;
        table_base = {16'h0000, 4'h0, 28'($urandom) & 28'hF00_0000} + 48'h0000_4000_0000;
        random_seeds();
        #14.0;
        checks_on = 1;
        fork
            begin
                #($urandom_range(3000) / 1000.0);
                fab_rst_n = 1;
                host.checks_on = 1;
            end
            begin
                #($urandom_range(3000) / 1000.0);
                core_reset_release();
            end
            begin
                #($urandom_range(3000) / 1000.0);
                set_port_reset(0, 1);
                #($urandom_range(3000) / 1000.0);
                set_port_reset(1, 1);
            end
            begin
                #($urandom_range(3000) / 1000.0);
                set_port_reset(2, 1);
                #($urandom_range(3000) / 1000.0);
                set_port_reset(3, 1);
            end
        join
        // the core domain may still be seen in reset, which refuses the access
        read_until_accepted(REG_ID, data, error);
        if (error || data != ID_VALUE)
            fail($realtime, $sformatf("ID reads %08h (error %0d) in the first accesses after power-up reset", data, error));
        configure(idle_limit);
    endtask

    // after any reset: wait for the locator to run again, configuring it after a core reset
    static task recover(bit was_core);
        if (was_core)
            configure(16);
        else
            wait_status(ST_RUN, 1, 3000.0, "lookups running after reset");
    endtask

    // TABLE AND KEYS
    // Search loops carry a flag rather than break or continue: the simulator has
    // propagated a variable's initial value past such a loop.
    static function bit [23:0] fresh_key(int bank_a, int bank_b);
        bit [23:0] key;
        bit found;
        found = 0;
        while (!found) begin
            // a search that cannot succeed spins in zero time, where the watchdog never fires
            key_draws++;
            if (key_draws > 5000000) begin
                fail($realtime, "key search does not end");
                $display("BENCH FAIL (key search)");
                $finish;
            end
            key = 24'($urandom);
            found = !key_used.exists(int'(key)) &&
                    (bank_a < 0 || int'(h3(key, 0) & 22'h3) == bank_a) &&
                    (bank_b < 0 || int'(h3(key, 1) & 22'h3) == bank_b);
        end
        key_used[int'(key)] = 1;
        return key;
    endfunction

    // a key whose bucket sel is the given bucket (the hash is linear over GF(2))
    static function bit solve_key(int sel, bit [21:0] target, output bit [23:0] key);
        bit [21:0] basis [22];
        bit [23:0] basis_mask [22];
        bit have [22];
        bit [23:0] kernel[$];
        bit [21:0] value;
        bit [23:0] mask;
        bit placed;
        bit solvable;
        for (int b = 0; b < 22; b++)
            have[b] = 0;
        for (int i = 0; i < 24; i++) begin
            value = (sel == 0) ? seed_a[i] : seed_b[i];
            mask = 24'(1) << i;
            placed = 0;
            for (int b = 21; b >= 0; b--) begin
                if (!placed && value[b]) begin
                    if (have[b]) begin
                        value ^= basis[b];
                        mask ^= basis_mask[b];
                    end else begin
                        basis[b] = value;
                        basis_mask[b] = mask;
                        have[b] = 1;
                        placed = 1;
                    end
                end
            end
            if (!placed)
                kernel.push_back(mask);
        end
        value = target;
        mask = '0;
        solvable = 1;
        for (int b = 21; b >= 0; b--) begin
            if (value[b]) begin
                if (have[b]) begin
                    value ^= basis[b];
                    mask ^= basis_mask[b];
                end else begin
                    solvable = 0;
                end
            end
        end
        if (!solvable)
            return 0;
        for (int attempt = 0; attempt < 64; attempt++) begin
            bit [23:0] candidate;
            candidate = mask;
            foreach (kernel[i])
                if ($urandom_range(1))
                    candidate ^= kernel[i];
            if (!key_used.exists(int'(candidate)) && h3(candidate, sel) == target) begin
                key = candidate;
                key_used[int'(candidate)] = 1;
                return 1;
            end
        end
        return 0;
    endfunction

    // a free slot of the bucket, chosen at random, or -1
    static function int random_free_slot(bit [127:0] data);
        int free[$];
        for (int s = 0; s < 4; s++)
            if (!data[32*s+31])
                free.push_back(s);
        if (free.size() == 0)
            return -1;
        return free[$urandom_range(free.size() - 1)];
    endfunction

    static function bit [23:0] place_key(bit [23:0] key, int sel);
        bit [21:0] bucket;
        int slot;
        bucket = h3(key, sel);
        slot = random_free_slot(table_read(bucket));
        if (slot < 0)
            return '1;
        table_preload(bucket, slot, {1'b1, 7'($urandom), key}, $realtime);
        return {bucket, 2'(slot)};
    endfunction

    // an invalid slot that still carries the key bits, which must never match
    static function void place_ghost(bit [23:0] key, int sel);
        bit [21:0] bucket;
        int slot;
        bucket = h3(key, sel);
        slot = random_free_slot(table_read(bucket));
        if (slot >= 0)
            table_preload(bucket, slot, {1'b0, 7'($urandom), key}, $realtime);
    endfunction

    // absent keys whose buckets no lookup has touched, for bursts that fill the miss tables
    static function void untouched_keys(ref bit [23:0] keys[$], input int count);
        bit [23:0] key;
        bit found;
        for (int i = 0; i < count; i++) begin
            found = 0;
            while (!found) begin
                key = fresh_key(-1, -1);
                found = h3(key, 0) != h3(key, 1) && table_read(h3(key, 0)) == 0 && table_read(h3(key, 1)) == 0 &&
                        !set_used.exists(int'(h3(key, 0) & 22'h3FF)) && !set_used.exists(int'(h3(key, 1) & 22'h3FF));
            end
            mark_sets(key);
            keys.push_back(key);
        end
    endfunction

    // where the key lives now, or all ones
    static function bit [23:0] handle_of(bit [23:0] key);
        bit [23:0] handle;
        if (expected_now(key, handle))
            return handle;
        return '1;
    endfunction

    // a pool of keys over every bank: some in bucket A, some in B, some absent
    static task make_pool(ref bit [23:0] pool[$], input int in_a, input int in_b, input int absent, input int bank);
        bit [23:0] key;
        bit [23:0] handle;
        for (int i = 0; i < in_a + in_b + absent; i++) begin
            key = fresh_key(bank, bank);
            if (i < in_a) begin
                handle = place_key(key, 0);
            end else if (i < in_a + in_b) begin
                handle = place_key(key, 1);
            end else begin
                if ($urandom_range(1))
                    place_ghost(key, $urandom_range(1));
            end
            pool.push_back(key);
        end
    endtask

    // TRAFFIC CONTROL
    static function int open_requests(int c, bit count_maybe);
        int n;
        n = 0;
        for (int t = 0; t < 256; t++)
            if (rq_open[c][t] && (count_maybe || !rq_maybe[c][t]))
                n++;
        return n;
    endfunction

    static function bit lookups_idle();
        for (int c = 0; c < 4; c++)
            if (send_q[c].size() != 0 || stream_left[c] != 0 || req_valid[c] || open_requests(c, 0) != 0)
                return 0;
        return 1;
    endfunction

    static function bit commands_idle();
        return iq_op.size() == 0 && !ins_cmd_valid && cmd_op.size() == 0;
    endfunction

    static task wait_quiet(real timeout_ns);
        realtime limit;
        bit done;
        limit = $realtime + timeout_ns;
        done = 0;
        while (!done) begin
            repeat (8) @(posedge core_clk);
            done = lookups_idle() && commands_idle() && host.outstanding() == 0;
            if (!done && $realtime > limit) begin
                fail($realtime, $sformatf("traffic did not finish: open %0d %0d %0d %0d, queued %0d %0d %0d %0d, commands %0d+%0d, host %s",
                                          open_requests(0, 0), open_requests(1, 0), open_requests(2, 0), open_requests(3, 0),
                                          send_q[0].size(), send_q[1].size(), send_q[2].size(), send_q[3].size(),
                                          iq_op.size(), cmd_op.size(), host.describe()));
                for (int c = 0; c < 4; c++) begin
                    send_q[c].delete();
                    stream_left[c] = 0;
                end
                done = 1;
            end
        end

        // requests that a reset may have dropped can no longer answer
        repeat (40) @(posedge core_clk);
        if (host.outstanding() == 0)
            for (int c = 0; c < 4; c++)
                for (int t = 0; t < 256; t++)
                    if (rq_open[c][t] && rq_maybe[c][t]) begin
                        rq_open[c][t] = 0;
                        rq_maybe[c][t] = 0;
                    end
    endtask

    static task lookup(int c, bit [23:0] key);
        send_q[c].push_back(key);
    endtask

    static task stop_streams();
        for (int c = 0; c < 4; c++)
            stream_left[c] = 0;
    endtask

    static task send_command(int op, bit [23:0] key, bit [23:0] src, bit [23:0] dst);
        iq_op.push_back(op);
        iq_key.push_back(key);
        iq_src.push_back(src);
        iq_dst.push_back(dst);
    endtask

    static task wait_commands(real timeout_ns);
        realtime limit;
        bit given_up;
        limit = $realtime + timeout_ns;
        given_up = 0;
        while (!commands_idle() && !given_up) begin
            @(posedge core_clk);
            if ($realtime > limit) begin
                fail($realtime, $sformatf("command did not finish (queued %0d, in hand %0d)", iq_op.size(), cmd_op.size()));
                iq_op.delete();
                iq_key.delete();
                iq_src.delete();
                iq_dst.delete();
                given_up = 1;
            end
        end
    endtask

    // a legal cuckoo step on the keys of the pool, chosen from the table as it stands
    static task random_command(ref bit [23:0] pool[$]);
        bit [23:0] key;
        bit [23:0] src;
        bit [23:0] dst;
        bit [21:0] other;
        int slot;
        int choice;
        int op;
        key = pool[$urandom_range(pool.size() - 1)];
        src = handle_of(key);
        choice = $urandom_range(99);
        if (src == '1) begin
            op = OP_INSERT;
            other = h3(key, $urandom_range(1));
            slot = random_free_slot(table_read(other));
            if (slot < 0) begin
                other = (other == h3(key, 0)) ? h3(key, 1) : h3(key, 0);
                slot = random_free_slot(table_read(other));
            end
            if (slot < 0)
                return;
            dst = {other, 2'(slot)};
        end else if (choice < 60) begin
            op = OP_MOVE;
            other = (src[23:2] == h3(key, 0)) ? h3(key, 1) : h3(key, 0);
            slot = random_free_slot(table_read(other));
            if (slot < 0)
                op = OP_DELETE;
            dst = {other, 2'(slot)};
        end else begin
            op = OP_DELETE;
            dst = '0;
        end
        send_command(op, key, (op == OP_INSERT) ? 24'($urandom) : src, (op == OP_DELETE) ? 24'($urandom) : dst);
    endtask

    // COUNTERS
    static task check_counters();
        bit [31:0] data;
        for (int c = 0; c < 4; c++) begin
            bit [15:0] base;
            base = REG_CHANNEL + 16'(32 * c);
            reg_expect(base + 16'h0, 32'hFFFF_FFFF, got_results[c], $sformatf("CH_LOOKUPS[%0d]", c));
            reg_expect(base + 16'h4, 32'hFFFF_FFFF, got_hits[c], $sformatf("CH_HITS[%0d]", c));
            reg_expect(base + 16'h8, 32'hFFFF_FFFF, got_misses[c], $sformatf("CH_MISSES[%0d]", c));
            reg_expect(base + 16'hC, 32'hFFFF_FFFF, got_errors[c], $sformatf("CH_ERRORS[%0d]", c));
            reg_read(base + 16'h10, data);
            if (data[5:0] != 0)
                fail($realtime, $sformatf("CH_STATUS[%0d] shows %0d live entries with no lookup open", c, data[5:0]));
            if (data[7] != ctrl_shadow[0])
                fail($realtime, $sformatf("CH_STATUS[%0d] lookups-enabled bit %0d with LOOKUP_EN %0d", c, data[7], ctrl_shadow[0]));
        end
    endtask

    static task finish_bench();
        for (int c = 0; c < 4; c++)
            if (open_requests(c, 0) != 0)
                fail($realtime, $sformatf("channel %0d ends with %0d requests unanswered", c, open_requests(c, 0)));
        if (cmd_op.size() != 0)
            fail($realtime, $sformatf("%0d insert commands never reported done", cmd_op.size()));
        $display("SUMMARY test=%s seed=%0d results=%0d hits=%0d errors=%0d commands=%0d (err %0d) reads=%0d writes=%0d read_errors=%0d write_errors=%0d",
                 test_name, seed, all_results, all_hits, all_errors, commands_done, commands_err, host.reads_total,
                 host.writes_total, host.read_errors, host.write_errors);
        $display("FIGURE cycles %0d", core_edges);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    endtask

    // WORKLOAD
    static task test_workload();
        bit [23:0] working [4][$];
        int bucket_count [int];
        int reads_before;
        real rate [4];
        real lowest;
        bit warm;
        host.ready_pct = 100;
        host.r_lat_min = 6;
        host.r_lat_max = 30;
        host.b_lat_min = 2;
        host.b_lat_max = 6;
        bring_up(16);

        // working sets: both buckets in the channel's own bank, at most two buckets per set, and the
        // key in bucket A, since a hit in B leaves one cycle later and would blur the interval count
        for (int c = 0; c < 4; c++) begin
            while (working[c].size() < 32) begin
                bit [23:0] key;
                bit [21:0] a;
                bit [21:0] b;
                int load_a;
                int load_b;
                key = fresh_key(c, c);
                a = h3(key, 0);
                b = h3(key, 1);
                load_a = bucket_count.exists(int'(a[9:0])) ? bucket_count[int'(a[9:0])] : 0;
                load_b = bucket_count.exists(int'(b[9:0])) ? bucket_count[int'(b[9:0])] : 0;
                if (!(a[9:0] == b[9:0] && a != b) && load_a < 2 && load_b < 2 && table_read(a) == 0 && table_read(b) == 0 &&
                    place_key(key, 0) != '1) begin
                    bucket_count[int'(a[9:0])] = load_a + 1;
                    if (b != a)
                        bucket_count[int'(b[9:0])] = (a[9:0] == b[9:0]) ? load_a + 2 : load_b + 1;
                    working[c].push_back(key);
                end
            end
        end

        // warm-up slowly, so that no miss finds the fill table full, until a pass needs no host read
        warm = 0;
        for (int pass = 0; pass < 4 && !warm; pass++) begin
            reads_before = host.reads_total;
            for (int c = 0; c < 4; c++) begin
                gap_pct[c] = 95;
                for (int i = 0; i < working[c].size(); i++)
                    lookup(c, working[c][i]);
            end
            wait_quiet(20000.0);
            warm = host.reads_total == reads_before;
            if (pass == 3 && !warm)
                fail($realtime, $sformatf("working set still fetched %0d buckets on the fourth pass", host.reads_total - reads_before));
        end

        // steady state at full rate
        reads_before = host.reads_total;
        steady_on = 1;
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = working[c];
            gap_pct[c] = 0;
            stream_left[c] = 1500 + STEADY_SKIP;
        end
        wait_quiet(20000.0);
        steady_on = 0;
        lowest = 1.0e9;
        for (int c = 0; c < 4; c++) begin
            rate[c] = (steady_count[c] > 1 && steady_last[c] > steady_first[c]) ?
                      1000.0 * (steady_count[c] - 1) / real'(steady_last[c] - steady_first[c]) : 0.0;
            $display("channel %0d: %0d lookups over %0d core cycles, %0.1f per 1000 cycles, longest gap %0d cycles at %0.3f ns",
                     c, steady_count[c], steady_last[c] - steady_first[c], rate[c], steady_gap[c], steady_gap_t[c]);
            if (rate[c] < lowest)
                lowest = rate[c];
        end
        $display("FIGURE lookups_per_kcycle %0.1f", lowest);
        $display("FIGURE workload_start_ns %0.1f", steady_first_t);
        $display("FIGURE workload_end_ns %0.1f", steady_last_t);
        if (lowest < 500.0)
            fail($realtime, $sformatf("lowest channel sustains %0.1f lookups per 1000 core cycles, the specification asks for 500", lowest));
        if (steady_not_hit != 0)
            fail($realtime, $sformatf("%0d steady-state lookups did not hit", steady_not_hit));
        if (host.reads_total != reads_before)
            fail($realtime, $sformatf("%0d host reads during the steady state, every lookup should hit in the cache", host.reads_total - reads_before));
        check_counters();
    endtask

    // IDLE
    static task test_idle();
        bit [23:0] pool[$];
        bit [31:0] data;
        realtime idle_start;
        realtime idle_end;
        bring_up(16);
        make_pool(pool, 12, 8, 8, -1);

        // traffic on every channel and the insert engine
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 30;
            stream_left[c] = 60;
        end
        for (int i = 0; i < 4; i++) begin
            random_command(pool);
            wait_commands(5000.0);
        end
        wait_quiet(20000.0);

        // gated window
        wait_gates_closed(6'h3F, 3000.0, "idle gating");
        insert_gated = 1;
        idle_start = $realtime;
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        for (int i = 0; i < 3000; i++) begin
            @(posedge core_clk);
            for (int c = 0; c < 4; c++)
                if (req_ready[c] !== 1'b1)
                    fail($realtime, $sformatf("req%0d_ready low while the locator is idle", c));
        end
        idle_end = $realtime;
        $display("FIGURE idle_end_ns %0.1f", idle_end);
        status_read(data);
        if (data[9:4] != 0)
            fail($realtime, $sformatf("gates %06b open at the end of the idle window", data[9:4]));
        if (data[ST_INS_BUSY] || !data[ST_RUN])
            fail($realtime, $sformatf("STATUS %08h at the end of the idle window", data));

        // wake with a lookup and a command
        insert_gated = 0;
        lookup(2, pool[0]);
        lookup(0, pool[14]);
        wait_quiet(5000.0);
        random_command(pool);
        wait_commands(5000.0);
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                if (i % 4 == c)
                    lookup(c, pool[i]);
        wait_quiet(20000.0);
        check_counters();
    endtask

    // MISSES, FILLS AND LATENCY
    static task case_same_set_insert();
        bit [23:0] k1;
        bit [23:0] k2;
        bit [21:0] x1;
        bit [21:0] x2;
        int reads_x2;
        bit found;
        // two absent keys whose A buckets share a bank and set
        found = 0;
        while (!found) begin
            k1 = fresh_key(-1, -1);
            x1 = h3(k1, 0);
            x2 = {x1[21:10] ^ 12'(1 + $urandom_range(4094)), x1[9:0]};
            found = !set_used.exists(int'(x1[9:0])) && h3(k1, 1) != x1 && table_read(x1) == 0 && table_read(x2) == 0;
            if (found)
                found = solve_key(0, x2, k2);
            if (found)
                found = h3(k1, 1) != x2 && h3(k2, 1) != x1 && h3(k1, 1) != h3(k2, 1) &&
                        (h3(k1, 1) & 22'h3FF) != x1[9:0] && (h3(k2, 1) & 22'h3FF) != x1[9:0];
        end

        // the read of X1 takes its data when accepted and answers after the insert is done
        host.read_early_pct = 0;
        host.read_hold[int'(x1)] = -1;
        host.hold_release_delay = 60;
        host.read_poison.delete();
        lookup(0, k1);
        lookup(0, k2);
        repeat (40) @(posedge fab_clk);
        send_command(OP_INSERT, k1, 24'($urandom), {x1, 2'd2});
        wait_commands(5000.0);
        wait_quiet(10000.0);
        host.read_hold.delete();
        host.hold_release_delay = 0;

        // X1 must come from the host with the new key, X2 from the cache
        reads_x2 = reads_of[int'(x2)];
        lookup(0, k1);
        lookup(0, k2);
        wait_quiet(10000.0);
        if (reads_of[int'(x2)] != reads_x2)
            fail($realtime, $sformatf("bucket %06h was fetched again: its fill died with the insert to %06h of the same set", x2, x1));
    endtask

    static task case_two_fills_one_set();
        bit [23:0] k1;
        bit [23:0] k2;
        bit [21:0] y1;
        bit [21:0] y2;
        int reads_y1;
        int reads_y2;
        bit found;
        found = 0;
        while (!found) begin
            k1 = fresh_key(-1, -1);
            y1 = h3(k1, 0);
            y2 = {y1[21:10] ^ 12'(1 + $urandom_range(4094)), y1[9:0]};
            found = !set_used.exists(int'(y1[9:0])) && !set_used.exists(int'(h3(k1, 1) & 22'h3FF)) &&
                    table_read(y1) == 0 && table_read(y2) == 0;
            if (found)
                found = solve_key(0, y2, k2);
            if (found)
                found = !set_used.exists(int'(h3(k2, 1) & 22'h3FF)) && (h3(k1, 1) & 22'h3FF) != y1[9:0] &&
                        (h3(k2, 1) & 22'h3FF) != y1[9:0] && (h3(k1, 1) & 22'h3FF) != (h3(k2, 1) & 22'h3FF);
        end
        void'(place_key(k1, 0));
        void'(place_key(k2, 0));
        lookup(1, k1);
        lookup(1, k2);
        wait_quiet(10000.0);
        reads_y1 = reads_of[int'(y1)];
        reads_y2 = reads_of[int'(y2)];
        lookup(1, k1);
        lookup(1, k2);
        wait_quiet(10000.0);
        if (reads_of[int'(y1)] != reads_y1 || reads_of[int'(y2)] != reads_y2)
            fail($realtime, $sformatf("buckets %06h and %06h of one empty set did not both stay in the cache", y1, y2));
    endtask

    // three buckets of one empty set: the third fill replaces the first, even after a hit on it
    static task case_victim_order();
        bit [23:0] keys [3];
        bit [21:0] x [3];
        bit found;
        int reads_before [3];
        found = 0;
        while (!found) begin
            keys[0] = fresh_key(-1, -1);
            x[0] = h3(keys[0], 0);
            found = !set_used.exists(int'(x[0][9:0])) && !set_used.exists(int'(h3(keys[0], 1) & 22'h3FF)) &&
                    (h3(keys[0], 1) & 22'h3FF) != x[0][9:0] && table_read(x[0]) == 0;
            for (int i = 1; i < 3 && found; i++) begin
                x[i] = {x[0][21:10] ^ 12'(1 + $urandom_range(4094)), x[0][9:0]};
                found = x[i] != x[0] && (i == 1 || x[i] != x[1]);
                if (found)
                    found = table_read(x[i]) == 0 && solve_key(0, x[i], keys[i]);
                if (found)
                    found = !set_used.exists(int'(h3(keys[i], 1) & 22'h3FF)) && (h3(keys[i], 1) & 22'h3FF) != x[0][9:0];
            end
            if (found)
                found = (h3(keys[0], 1) & 22'h3FF) != (h3(keys[1], 1) & 22'h3FF) &&
                        (h3(keys[0], 1) & 22'h3FF) != (h3(keys[2], 1) & 22'h3FF) &&
                        (h3(keys[1], 1) & 22'h3FF) != (h3(keys[2], 1) & 22'h3FF);
        end
        for (int i = 0; i < 3; i++)
            void'(place_key(keys[i], 0));
        lookup(2, keys[0]);
        wait_quiet(10000.0);
        lookup(2, keys[1]);
        wait_quiet(10000.0);
        lookup(3, keys[0]);
        wait_quiet(10000.0);
        lookup(2, keys[2]);
        wait_quiet(10000.0);
        for (int i = 0; i < 3; i++)
            reads_before[i] = reads_of[int'(x[i])];
        lookup(1, keys[1]);
        lookup(1, keys[2]);
        wait_quiet(10000.0);
        lookup(1, keys[0]);
        wait_quiet(10000.0);
        if (reads_of[int'(x[1])] != reads_before[1] || reads_of[int'(x[2])] != reads_before[2] ||
            reads_of[int'(x[0])] == reads_before[0])
            fail($realtime, $sformatf("fills of %06h, %06h, %06h (hit on the first between): fetches after %0d %0d %0d, expected the first to be replaced",
                                      x[0], x[1], x[2], reads_of[int'(x[0])] - reads_before[0],
                                      reads_of[int'(x[1])] - reads_before[1], reads_of[int'(x[2])] - reads_before[2]));
    endtask

    // every miss-table entry busy: each lookup of an absent key on untouched buckets reads both once
    static task case_deep_misses();
        bit [23:0] keys [4][$];
        int reads_before;
        host.r_lat_min = 250;
        host.r_lat_max = 400;
        for (int c = 0; c < 4; c++) begin
            untouched_keys(keys[c], 44);
            gap_pct[c] = 0;
        end
        reads_before = host.reads_total;
        for (int c = 0; c < 4; c++)
            for (int i = 0; i < keys[c].size(); i++)
                lookup(c, keys[c][i]);
        wait_quiet(20000.0);
        if (host.reads_total - reads_before != 2 * 4 * 44)
            fail($realtime, $sformatf("%0d host reads for %0d misses on distinct buckets, expected two each",
                                      host.reads_total - reads_before, 4 * 44));

        // with every read answered no fill is pending, so every region goes idle and its gate closes
        wait_gates_closed(6'h3F, 3000.0, "gates after every miss-table entry was used");
        host.r_lat_min = 4;
        host.r_lat_max = 90;
        for (int c = 0; c < 4; c++)
            for (int i = 0; i < keys[c].size(); i++)
                lookup((c + 1) % 4, keys[c][i]);
        wait_quiet(20000.0);
    endtask

    // A hit in bucket A sends the result, but the entry stays held until bucket B's fetch has returned, so
    // the next lookup in that entry cannot reuse its read ID (the host model fails on that). Channel c runs
    // these with 4 + 8c entries below them waiting on the host.
    static task case_hit_before_fetch();
        bit [23:0] waiting [4][$];
        bit [23:0] keys [4][$];
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 8; i++) begin
                bit [23:0] key;
                bit [23:0] primer;
                bit [21:0] a;
                bit [21:0] b;
                bit found;
                found = 0;
                while (!found) begin
                    key = fresh_key(-1, -1);
                    a = h3(key, 0);
                    b = h3(key, 1);
                    found = a[9:0] != b[9:0] && !set_used.exists(int'(a[9:0])) && !set_used.exists(int'(b[9:0])) &&
                            table_read(a) == 0 && table_read(b) == 0;
                    if (found)
                        found = solve_key(0, a, primer);
                    if (found)
                        found = !set_used.exists(int'(h3(primer, 1) & 22'h3FF)) && (h3(primer, 1) & 22'h3FF) != a[9:0] &&
                                (h3(primer, 1) & 22'h3FF) != b[9:0];
                end
                mark_sets(key);
                mark_sets(primer);
                void'(place_key(key, 0));
                keys[c].push_back(key);
                lookup(c, primer);
            end
            wait_quiet(10000.0);
        end

        // the hits follow once every waiting fetch is at the host, one channel at a time, so that both
        // buckets of each answer back to back and each B fetch leaves at once
        host.r_lat_min = 600;
        host.r_lat_max = 800;
        for (int c = 0; c < 4; c++) begin
            untouched_keys(waiting[c], 4 + 8 * c);
            gap_pct[c] = 0;
            foreach (waiting[c][i])
                lookup(c, waiting[c][i]);
        end
        wait_host_busy(2 * (4 + 12 + 20 + 28), 0, 5000.0);
        for (int c = 0; c < 4; c++) begin
            foreach (keys[c][i])
                lookup(c, keys[c][i]);
            repeat (80) @(posedge core_clk);
        end
        wait_quiet(20000.0);
        host.r_lat_min = 4;
        host.r_lat_max = 90;
    endtask

    static task case_hit_latency(bit [23:0] keys[$]);
        ctrl_write(32'h7F);
        wait_quiet(5000.0);
        latency_probe = 1;
        for (int round = 0; round < 6; round++)
            for (int c = 0; c < 4; c++) begin
                lookup(c, keys[(round + c) % keys.size()]);
                wait_quiet(2000.0);
                repeat ($urandom_range(7)) @(posedge core_clk);
            end
        latency_probe = 0;
        $display("FIGURE hit_latency_edges %0d", latency_max);
        $display("hit latency over %0d lookups: %0d to %0d core edges from the FIFO write to the result register (bound %0d), at most %0d from the request handshake",
                 latency_samples, latency_min, latency_max, HIT_LATENCY_BOUND, latency_port_max);
        ctrl_write(32'h1);
    endtask

    static task test_miss();
        bit [23:0] pool[$];
        bit [23:0] conflict[$];
        bit [23:0] in_a[$];
        host.r_lat_min = 4;
        host.r_lat_max = 90;
        host.ready_pct = 70;
        bring_up(16);
        make_pool(pool, 20, 16, 12, -1);

        // misses answered out of order
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < 30; i++)
                lookup(c, pool[$urandom_range(pool.size() - 1)]);
            gap_pct[c] = 30;
        end
        wait_quiet(30000.0);

        // bank conflicts: every channel on bank 0, misses then hits
        make_pool(conflict, 10, 0, 4, 0);
        for (int pass = 0; pass < 2; pass++) begin
            for (int c = 0; c < 4; c++) begin
                gap_pct[c] = 0;
                for (int i = 0; i < 20; i++)
                    lookup(c, conflict[$urandom_range(conflict.size() - 1)]);
            end
            wait_quiet(30000.0);
        end

        case_same_set_insert();
        case_two_fills_one_set();
        case_victim_order();
        case_deep_misses();
        case_hit_before_fetch();

        for (int i = 0; i < 10; i++)
            in_a.push_back(conflict[i]);
        case_hit_latency(in_a);
        check_counters();
    endtask

    // INSERT, DELETE AND MOVE
    static task case_move_race(int c, bit gated, int delay, int burst);
        bit [23:0] key;
        bit [23:0] primer;
        bit [21:0] a;
        bit [21:0] b;
        bit [23:0] src;
        int slot;
        bit found;
        // key in bucket A, never cached; bucket B cached through a primer key without the key
        found = 0;
        while (!found) begin
            key = fresh_key(-1, -1);
            a = h3(key, 0);
            b = h3(key, 1);
            found = a[9:0] != b[9:0] && !set_used.exists(int'(a[9:0])) && table_read(a) == 0 && table_read(b) == 0;
            if (found)
                found = solve_key(0, b, primer);
            if (found)
                found = h3(primer, 1) != a;
        end
        src = place_key(key, 0);
        lookup(c, primer);
        wait_quiet(10000.0);
        slot = random_free_slot(table_read(b));
        if (gated)
            wait_gates_closed(6'(1 << c), 3000.0, "channel gate before the move");
        else
            ctrl_write(32'h1 | (32'h2 << c));

        // the destination write answers late, and the read of A waits for the source clear
        host.b_lat_min = 150;
        host.b_lat_max = 150;
        host.read_hold[int'(a)] = -1;
        send_command(OP_MOVE, key, src, {b, 2'(slot)});
        while (cmd_op.size() == 0)
            @(posedge core_clk);
        repeat (delay) @(posedge core_clk);
        lookup(c, key);

        // a burst marks every miss-table entry and retries them together
        for (int n = 0; n < 4; n++) begin
            must_now[n] = MUST_HIT;
            gap_pct[n] = 0;
            for (int i = 0; i < burst; i++)
                lookup(n, key);
        end
        wait_quiet(20000.0);
        for (int n = 0; n < 4; n++)
            must_now[n] = MUST_ANY;
        host.read_hold.delete();
        host.b_lat_min = 2;
        host.b_lat_max = 10;
        lookup(c, key);
        wait_quiet(10000.0);
        if (!gated)
            ctrl_write(32'h1);
    endtask

    // a key moved there and back while its lookups wait long for the host
    static task case_move_back_and_forth();
        bit [23:0] key;
        bit [23:0] at_a;
        bit [23:0] at_b;
        bit found;
        found = 0;
        while (!found) begin
            key = fresh_key(-1, -1);
            found = h3(key, 0) != h3(key, 1) && table_read(h3(key, 0)) == 0 && table_read(h3(key, 1)) == 0;
        end
        at_a = place_key(key, 0);
        at_b = {h3(key, 1), 2'd1};
        host.r_lat_min = 200;
        host.r_lat_max = 200;
        host.b_lat_min = 2;
        host.b_lat_max = 4;
        lookup(0, key);
        repeat (10) @(posedge core_clk);
        send_command(OP_MOVE, key, at_a, at_b);
        lookup(1, key);
        wait_commands(10000.0);
        send_command(OP_MOVE, key, at_b, at_a);
        lookup(2, key);
        repeat (30) @(posedge core_clk);
        lookup(3, key);
        wait_commands(10000.0);
        wait_quiet(20000.0);
        host.r_lat_min = 30;
        host.r_lat_max = 160;
        host.b_lat_min = 2;
        host.b_lat_max = 10;
    endtask

    static task case_move_write_errors();
        bit [23:0] key;
        bit [23:0] src;
        bit [23:0] other;
        bit [21:0] b;
        int slot;
        bit found;
        found = 0;
        while (!found) begin
            key = fresh_key(-1, -1);
            found = h3(key, 0) != h3(key, 1) && random_free_slot(table_read(h3(key, 0))) >= 0 &&
                    random_free_slot(table_read(h3(key, 1))) >= 0;
        end
        src = place_key(key, 0);
        b = h3(key, 1);
        lookup(3, key);
        wait_quiet(10000.0);

        // BRESP error on the destination write: nothing else is written, the key stays at the source,
        // once with the write lost and once with it in memory
        slot = random_free_slot(table_read(b));
        for (int lands = 0; lands < 2; lands++) begin
            host.bresp_plan = '{1};
            host.error_write_lands = lands;
            send_command(OP_MOVE, key, src, {b, 2'(slot)});
            for (int i = 0; i < 6; i++) begin
                lookup(i % 4, key);
                repeat (20) @(posedge core_clk);
            end
            wait_commands(10000.0);
            wait_quiet(10000.0);
            for (int c = 0; c < 4; c++)
                lookup(c, key);
            wait_quiet(10000.0);
        end
        host.error_write_lands = 0;

        // the connection manager rewrites the destination
        send_command(OP_DELETE, 24'($urandom), {b, 2'(slot)}, 24'($urandom));
        wait_commands(10000.0);

        // BRESP error on the source clear: the key is found in both places
        host.bresp_plan = '{0, 1};
        send_command(OP_MOVE, key, src, {b, 2'(slot)});
        for (int i = 0; i < 6; i++) begin
            lookup(i % 4, key);
            repeat (20) @(posedge core_clk);
        end
        wait_commands(10000.0);
        wait_quiet(10000.0);
        for (int c = 0; c < 4; c++)
            lookup(c, key);
        wait_quiet(10000.0);

        // BRESP error on an insert: the new key is not there
        other = fresh_key(-1, -1);
        slot = random_free_slot(table_read(h3(other, 0)));
        host.bresp_plan = '{1};
        send_command(OP_INSERT, other, 24'($urandom), {h3(other, 0), 2'(slot)});
        wait_commands(10000.0);
        lookup(1, other);
        wait_quiet(10000.0);
        host.bresp_plan.delete();
    endtask

    // A move of a key that is not in the table yet: every lookup of it misses until the first write lands,
    // is marked, and must wait for the done before its retry, so no entry fetches twice before that write.
    static task case_retry_after_done(int c);
        bit [23:0] key;
        bit [21:0] a;
        bit [21:0] b;
        bit found;
        found = 0;
        while (!found) begin
            key = fresh_key(-1, -1);
            a = h3(key, 0);
            b = h3(key, 1);
            found = a[9:0] != b[9:0] && !set_used.exists(int'(a[9:0])) && !set_used.exists(int'(b[9:0])) &&
                    table_read(a) == 0 && table_read(b) == 0;
        end
        mark_sets(key);
        host.r_lat_min = 4;
        host.r_lat_max = 40;
        host.b_lat_min = 300;
        host.b_lat_max = 300;
        send_command(OP_MOVE, key, {b, 2'($urandom_range(3))}, {a, 2'($urandom_range(3))});
        while (cmd_op.size() == 0)
            @(posedge core_clk);
        arid_seen.delete();
        arid_window = $sformatf("while lookups of key %06h wait for its move to be done", key);
        arid_watch = 1;
        gap_pct[c] = 0;
        for (int i = 0; i < 40; i++)
            lookup(c, key);
        while (cmd_op.size() != 0 && cmd_writes_ok[0] == 0 && !cmd_bresp_err[0])
            @(posedge fab_clk);
        arid_watch = 0;
        if (arid_seen.num() < 37)
            fail($realtime, $sformatf("only %0d reads issued before the move's first write landed, expected every entry to fetch",
                                      arid_seen.num()));
        wait_commands(10000.0);
        wait_quiet(20000.0);
        host.b_lat_min = 2;
        host.b_lat_max = 10;
        host.r_lat_min = 30;
        host.r_lat_max = 160;
    endtask

    static task test_insert();
        bit [23:0] pool[$];
        host.r_lat_min = 30;
        host.r_lat_max = 160;
        host.b_lat_min = 2;
        host.b_lat_max = 10;
        bring_up(16);
        make_pool(pool, 16, 12, 12, -1);

        // commands one after another under lookups of the same keys; the host lets writes pass reads
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 60;
            stream_left[c] = 100000;
        end
        for (int i = 0; i < 30; i++) begin
            random_command(pool);
            wait_commands(5000.0);
            repeat ($urandom_range(40)) @(posedge core_clk);
        end
        stop_streams();
        wait_quiet(30000.0);

        // lookups overlapping a move never miss the moved key, awake and gated
        reg_write(REG_IDLE_LIMIT, 8);
        case_move_race(0, 0, 3, 0);
        case_move_race(1, 0, 40, 0);
        case_move_race(2, 1, 1, 0);
        case_move_race(3, 1, 25, 0);
        case_move_race(0, 1, 90, 0);
        case_move_race(1, 0, 5, 40);
        case_move_back_and_forth();
        case_move_write_errors();
        case_retry_after_done(2);
        check_counters();
    endtask

    // ERRORS
    static task test_errors();
        bit [23:0] pool[$];
        bit [23:0] keys [5];
        bit [21:0] a [5];
        bit [21:0] b [5];
        bit [31:0] data;
        bit error;
        int hits_before;
        int errors_before;
        int reads_before [5];
        bring_up(16);
        make_pool(pool, 16, 12, 8, -1);

        // keys on fresh buckets: 0 in B, 1 absent, 2 in A, 3 absent, 4 in A
        for (int i = 0; i < 5; i++) begin
            bit found;
            found = 0;
            while (!found) begin
                keys[i] = fresh_key(-1, -1);
                a[i] = h3(keys[i], 0);
                b[i] = h3(keys[i], 1);
                found = a[i] != b[i] && table_read(a[i]) == 0 && table_read(b[i]) == 0 &&
                        !set_used.exists(int'(a[i][9:0])) && !set_used.exists(int'(b[i][9:0]));
            end
            mark_sets(keys[i]);
        end
        void'(place_key(keys[0], 1));
        void'(place_key(keys[2], 0));
        void'(place_key(keys[4], 0));

        // RRESP errors: A poisoned for keys 0 to 3, B for keys 3 and 4
        for (int i = 0; i < 4; i++)
            host.read_poison[int'(a[i])] = 1;
        host.read_poison[int'(b[3])] = 1;
        host.read_poison[int'(b[4])] = 1;
        hits_before = all_hits;
        errors_before = all_errors;
        for (int i = 0; i < 5; i++)
            lookup(i % 4, keys[i]);
        wait_quiet(10000.0);
        if (all_hits - hits_before != 2 || all_errors - errors_before != 3)
            fail($realtime, $sformatf("host errors gave %0d hits and %0d errors, expected 2 and 3",
                                      all_hits - hits_before, all_errors - errors_before));

        // an error installs nothing
        host.read_poison.delete();
        for (int i = 0; i < 5; i++)
            reads_before[i] = reads_of[int'(a[i])];
        for (int i = 0; i < 5; i++)
            lookup((i + 1) % 4, keys[i]);
        wait_quiet(10000.0);
        for (int i = 0; i < 4; i++)
            if (reads_of[int'(a[i])] == reads_before[i])
                fail($realtime, $sformatf("bucket %06h answered with an error was not fetched again", a[i]));

        // every entry ends with a host error
        begin
            bit [23:0] keys [4][$];
            host.r_lat_min = 150;
            host.r_lat_max = 300;
            host.rresp_err_pct = 100;
            for (int c = 0; c < 4; c++) begin
                untouched_keys(keys[c], 40);
                must_now[c] = MUST_ERR;
                gap_pct[c] = 0;
                for (int i = 0; i < keys[c].size(); i++)
                    lookup(c, keys[c][i]);
            end
            wait_quiet(20000.0);
            for (int c = 0; c < 4; c++)
                must_now[c] = MUST_ANY;
            host.rresp_err_pct = 0;
            host.r_lat_min = 4;
            host.r_lat_max = 40;
        end

        // one bucket answers with an error well before the other answers without the key: still err
        begin
            bit [23:0] keys [4][$];
            host.r_lat_min = 4;
            host.r_lat_max = 40;
            for (int c = 0; c < 4; c++) begin
                untouched_keys(keys[c], 40);
                foreach (keys[c][i]) begin
                    host.read_poison[int'(h3(keys[c][i], i % 2))] = 1;
                    host.read_hold[int'(h3(keys[c][i], 1 - i % 2))] = host.cycle + 400;
                end
                must_now[c] = MUST_ERR;
                gap_pct[c] = 0;
                for (int i = 0; i < keys[c].size(); i++)
                    lookup(c, keys[c][i]);
            end
            wait_quiet(20000.0);
            for (int c = 0; c < 4; c++)
                must_now[c] = MUST_ANY;
            host.read_poison.delete();
            host.read_hold.delete();
        end

        // random read errors under load
        host.rresp_err_pct = 15;
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 20;
            stream_left[c] = 40;
        end
        wait_quiet(20000.0);
        host.rresp_err_pct = 0;

        // an R beat whose ID names no outstanding read is dropped
        begin
            bit [23:0] ghost;
            ghost = fresh_key(-1, -1);
            host.stray_r_data = {4{8'h80, ghost}};
            host.stray_r_id = {1'b0, 2'd3, 6'd47, 1'b1};
            repeat (100) @(posedge core_clk);
            lookup(3, ghost);
            lookup(0, ghost);
            wait_quiet(10000.0);
        end

        // reserved op, and write errors on a delete and an insert
        send_command(OP_RESERVED, pool[0], handle_of(pool[0]), 24'($urandom));
        send_command(OP_RESERVED, 24'($urandom), 24'($urandom), 24'($urandom));
        wait_commands(5000.0);
        host.bresp_plan = '{1};
        send_command(OP_DELETE, 24'($urandom), handle_of(pool[1]), 24'($urandom));
        wait_commands(5000.0);
        host.bresp_plan = '{1};
        send_command(OP_INSERT, pool[30], 24'($urandom), {h3(pool[30], 0), 2'(random_free_slot(table_read(h3(pool[30], 0))))});
        wait_commands(5000.0);
        lookup(0, pool[0]);
        lookup(1, pool[1]);
        lookup(2, pool[30]);
        wait_quiet(10000.0);

        // illegal AHB sizes and misaligned addresses
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ahb_access(1, REG_IDLE_LIMIT, 32'h0000_1234, 3'(size), data, error);
                if (!error)
                    fail($realtime, $sformatf("AHB write with HSIZE %0d was not refused", size));
                ahb_access(0, REG_ID, '0, 3'(size), data, error);
                if (!error)
                    fail($realtime, $sformatf("AHB read with HSIZE %0d was not refused", size));
            end
        end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_access(1, REG_IDLE_LIMIT + 16'(offset), 32'h0000_4321, 3'b010, data, error);
            if (!error)
                fail($realtime, $sformatf("AHB write to misaligned %04h was not refused", REG_IDLE_LIMIT + 16'(offset)));
            ahb_access(0, REG_ID + 16'(offset), '0, 3'b010, data, error);
            if (!error)
                fail($realtime, $sformatf("AHB read of misaligned %04h was not refused", REG_ID + 16'(offset)));
        end
        reg_expect(REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'd16, "IDLE_LIMIT after refused writes");
        check_counters();
    endtask

    // AHB
    static task test_ahb();
        bit [23:0] pool[$];
        bit [31:0] data;
        bit [31:0] pattern;
        bit error;
        bit first_error;
        table_base = 48'h0001_2340_0000;
        random_seeds();

        // power-up with the core domain held in reset
        #14.0;
        checks_on = 1;
        fab_rst_n = 1;
        host.checks_on = 1;
        for (int c = 0; c < 4; c++)
            set_port_reset(c, 1);
        repeat (6) @(posedge fab_clk);
        ahb_access(0, REG_ID, '0, 3'b010, data, error);
        if (!error)
            fail($realtime, "AHB read during core reset was not refused");
        ahb_access(1, REG_IDLE_LIMIT, 32'h77, 3'b010, data, error);
        if (!error)
            fail($realtime, "AHB write during core reset was not refused");
        ahb_access(0, REG_STATUS, '0, 3'b010, data, error);
        if (!error)
            fail($realtime, "AHB read of STATUS during core reset was not refused");

        // an access in the first cycle after core reset
        @(posedge core_clk);
        #(core_period * 0.37);
        core_reset_release();
        ahb_access(1, REG_BASE_HI, 32'h0000_1234, 3'b010, data, first_error);
        read_until_accepted(REG_BASE_HI, data, error);
        if (error)
            fail($realtime, "AHB reads still refused well after core reset");
        else if (data != (first_error ? 32'h0 : 32'h1234))
            fail($realtime, $sformatf("write in the first cycle after core reset %s but BASE_HI reads %08h",
                                      first_error ? "was refused" : "was accepted", data));
        reg_write(REG_BASE_HI, 32'h0);
        wait_status(ST_INIT_DONE, 1, 3000.0, "tag clear");

        // reset values
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
        reg_expect(REG_STATUS, 32'h0000_040F, 32'h0000_0003, "STATUS after reset");
        reg_expect(REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'd16, "IDLE_LIMIT reset value");
        reg_expect(REG_BASE_LO, 32'hFFFF_FFFF, 32'h0, "BASE_LO reset value");
        reg_expect(REG_BASE_HI, 32'hFFFF_FFFF, 32'h0, "BASE_HI reset value");
        for (int i = 0; i < 24; i++) begin
            reg_expect(REG_SEED_A + 16'(4 * i), 32'hFFFF_FFFF, 32'h0, "SEED_A reset value");
            reg_expect(REG_SEED_B + 16'(4 * i), 32'hFFFF_FFFF, 32'h0, "SEED_B reset value");
        end
        for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++)
                reg_expect(REG_CHANNEL + 16'(32 * c + 4 * r), 32'hFFFF_FFFF, 32'h0, "channel counter reset value");
            reg_expect(REG_CHANNEL + 16'(32 * c + 16), 32'h0000_00BF, 32'h0, "CH_STATUS reset value");
        end

        // unmapped addresses read 0 and ignore writes
        begin
            bit [15:0] holes [11];
            holes = '{16'h0018, 16'h0040, 16'h00FC, 16'h0160, 16'h01E0, 16'h0214, 16'h021C, 16'h0280, 16'h0300, 16'h7FFC, 16'hFFFC};
            foreach (holes[i]) begin
                reg_write(holes[i], 32'hFFFF_FFFF);
                reg_expect(holes[i], 32'hFFFF_FFFF, 32'h0, "unmapped address");
            end
        end

        // writable fields
        reg_write(REG_CTRL, 32'hFFFF_FFFE);
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_007E, "CTRL fields");
        repeat (20) @(posedge fab_clk);
        reg_expect(REG_STATUS, 32'h0000_03F0, 32'h0000_03F0, "STATUS.GATE_OPEN with every FORCE_ON bit");
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_IDLE_LIMIT, 32'hFFFF_FFFF);
        reg_expect(REG_IDLE_LIMIT, 32'hFFFF_FFFF, 32'h0000_FFFF, "IDLE_LIMIT field");
        reg_write(REG_IDLE_LIMIT, 32'd4);
        wait_gates_closed(6'h3F, 3000.0, "gates with FORCE_ON cleared");
        reg_write(REG_BASE_LO, 32'hFFFF_FFFF);
        reg_expect(REG_BASE_LO, 32'hFFFF_FFFF, 32'hFFFF_FFF0, "BASE_LO field");
        reg_write(REG_BASE_HI, 32'hFFFF_FFFF);
        reg_expect(REG_BASE_HI, 32'hFFFF_FFFF, 32'h0000_FFFF, "BASE_HI field");
        for (int i = 0; i < 24; i++) begin
            pattern = $urandom;
            reg_write(REG_SEED_A + 16'(4 * i), pattern);
            reg_expect(REG_SEED_A + 16'(4 * i), 32'hFFFF_FFFF, pattern & 32'h003F_FFFF, "SEED_A field");
            pattern = $urandom;
            reg_write(REG_SEED_B + 16'(4 * i), pattern);
            reg_expect(REG_SEED_B + 16'(4 * i), 32'hFFFF_FFFF, pattern & 32'h003F_FFFF, "SEED_B field");
        end
        reg_write(REG_ID, 32'h0);
        reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        reg_write(REG_CHANNEL + 16'h20, 32'h1234);
        reg_expect(REG_CHANNEL + 16'h20, 32'hFFFF_FFFF, 32'h0, "CH_LOOKUPS[1] after a write");

        // pipelined transfers, and wait states of another slave
        ahb_write_then_read(REG_IDLE_LIMIT, 32'h0000_0321, REG_IDLE_LIMIT, data);
        if (data != 32'h321)
            fail($realtime, $sformatf("read right behind a write returned %08h, expected 00000321", data));
        ahb_other_write(REG_IDLE_LIMIT, 32'h0000_0099);
        ahb_transfer(AHB_STALLED_READ, 0, REG_IDLE_LIMIT, '0, '0, 3'b010, data, error);
        if (error || data != 32'h321)
            fail($realtime, $sformatf("IDLE_LIMIT reads %08h (error %0d) after another slave's transfer and wait states", data, error));

        // IDLE with the slave selected
        ahb_transfer(AHB_IDLE_SELECTED, 0, REG_ID, '0, '0, 3'b010, data, error);
        if (error || ahb_last_waited != 1)
            fail($realtime, $sformatf("IDLE transfer got error %0d after %0d cycles, expected a zero-wait OKAY", error, ahb_last_waited));

        // seeds reach every channel, and the counters follow the results
        table_base = 48'h0001_2340_0000;
        configure(16);
        make_pool(pool, 12, 8, 8, -1);
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                lookup(c, pool[i]);
        wait_quiet(20000.0);
        for (int i = 0; i < 24; i++) begin
            reg_expect(REG_SEED_A + 16'(4 * i), 32'hFFFF_FFFF, saved_seed_a[i], "SEED_A read back");
            reg_expect(REG_SEED_B + 16'(4 * i), 32'hFFFF_FFFF, saved_seed_b[i], "SEED_B read back");
        end
        check_counters();

        // LOOKUP_EN cleared while lookups run: the ones read finish, the rest wait in the FIFOs
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 10;
            stream_left[c] = 60;
        end
        repeat (60) @(posedge core_clk);
        ctrl_write(32'h0);
        repeat (150) @(posedge core_clk);
        begin
            int results_before;
            int waiting;
            results_before = all_results;
            repeat (200) @(posedge core_clk);
            waiting = open_requests(0, 1) + open_requests(1, 1) + open_requests(2, 1) + open_requests(3, 1);
            if (all_results != results_before)
                fail($realtime, $sformatf("%0d results with LOOKUP_EN cleared long before", all_results - results_before));
            if (waiting == 0)
                fail($realtime, "no request left waiting after LOOKUP_EN was cleared");
        end
        ctrl_write(32'h1);
        wait_quiet(20000.0);

        // core reset while an access crosses, in each fab cycle of it; then accesses during the reset
        // The reset synchronizer asserts asynchronously, so the front end sees the reset on the first fab_clk
        // edge after it. A data phase still open at that edge must end with the ERROR response.
        for (int k = 0; k <= 10; k++) begin
            realtime reset_t;
            realtime seen_t;
            reset_t = NEVER;
            seen_t = NEVER;
            fork
                ahb_access(k % 2, (k % 2) ? REG_IDLE_LIMIT : REG_CHANNEL + 16'(32 * (k % 4)), 32'h7, 3'b010, data, error);
                begin
                    repeat (k + 1) @(posedge fab_clk);
                    #0.3;
                    reset_t = $realtime;
                    core_reset_assert();
                    @(posedge fab_clk);
                    seen_t = $realtime;
                    repeat (40) @(posedge core_clk);
                    #(core_period * 0.37);
                    core_reset_release();
                end
            join
            if (ahb_done_t > reset_t && ahb_done_t - reset_t > 16.0 * fab_period)
                fail($realtime, $sformatf("AHB access in flight at a core reset ended %0.3f ns after it", ahb_done_t - reset_t));
            if (ahb_done_t > seen_t && !error)
                fail($realtime, $sformatf("AHB access still in flight when the core reset was seen ended OKAY %0.3f ns after the reset",
                                          ahb_done_t - reset_t));
            fork
                core_reset_pulse(40);
                begin
                    repeat (14) @(posedge fab_clk);
                    ahb_access(0, REG_ID, '0, 3'b010, data, error);
                    if (!error)
                        fail($realtime, "AHB read during core reset was not refused");
                    ahb_access(1, REG_IDLE_LIMIT, 32'h5, 3'b010, data, error);
                    if (!error)
                        fail($realtime, "AHB write during core reset was not refused");
                end
            join
            ahb_access(0, REG_IDLE_LIMIT, '0, 3'b010, data, error);
            if (!error && data != 32'd16)
                fail($realtime, $sformatf("IDLE_LIMIT reads %08h right after core reset", data));
        end
        configure(16);
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                if (i % 2 == c % 2)
                    lookup(c, pool[i]);
        wait_quiet(20000.0);
        check_counters();
    endtask

    // GATING
    static task wait_lookups(real timeout_ns);
        realtime limit;
        bit given_up;
        limit = $realtime + timeout_ns;
        given_up = 0;
        while (!lookups_idle() && !given_up) begin
            @(posedge core_clk);
            if ($realtime > limit) begin
                fail($realtime, "lookup did not finish");
                for (int c = 0; c < 4; c++) begin
                    send_q[c].delete();
                    stream_left[c] = 0;
                end
                given_up = 1;
            end
        end
    endtask

    static task test_gating();
        bit [23:0] pool[$];
        bit [23:0] scratch;
        bit [23:0] where;
        int gated_takes;
        int limits [3];
        limits = '{0, 3, 10};
        bring_up(16);
        make_pool(pool, 8, 4, 4, -1);
        scratch = fresh_key(-1, -1);
        where = '1;

        foreach (limits[n]) begin
            reg_write(REG_IDLE_LIMIT, limits[n]);

            // a command at every cycle offset around the close of the engine's gate
            gated_takes = 0;
            for (int d = 0; d <= limits[n] + 14; d++) begin
                if (where == '1) begin
                    where = {h3(scratch, 0), 2'(random_free_slot(table_read(h3(scratch, 0))))};
                    send_command(OP_INSERT, scratch, 24'($urandom), where);
                end else begin
                    send_command(OP_DELETE, 24'($urandom), where, 24'($urandom));
                    where = '1;
                end
                wait_commands(5000.0);
                if (take_edges > 3)
                    fail($realtime, $sformatf("command taken %0d edges after it was offered to an idle engine, at most 3", take_edges));
                if (take_edges == 3)
                    gated_takes++;
                repeat (d) @(posedge core_clk);
            end
            if (gated_takes == 0)
                fail($realtime, $sformatf("with IDLE_LIMIT %0d no command found the insert engine gated", limits[n]));
            wait_gates_closed(6'h20, 3000.0, "insert engine gate");

            // commands around the open of the gate by its force bit
            for (int d = 0; d < 8; d++) begin
                wait_gates_closed(6'h20, 3000.0, "insert engine gate");
                fork
                    ctrl_write(32'h41);
                    begin
                        repeat (2 * d) @(posedge core_clk);
                        send_command(OP_RESERVED, 24'($urandom), 24'($urandom), 24'($urandom));
                    end
                join
                wait_commands(5000.0);
                ctrl_write(32'h1);
            end

            // lookups at every cycle offset around the close of a channel gate
            for (int c = 0; c < 4; c++) begin
                for (int d = 0; d <= limits[n] + 14; d++) begin
                    lookup(c, pool[(d + c) % pool.size()]);
                    wait_lookups(5000.0);
                    repeat (d) @(posedge core_clk);
                end
            end
            wait_gates_closed(6'h3F, 3000.0, "every gate after the sweep");
            lookup(0, scratch);
            wait_quiet(5000.0);
        end
        check_counters();
    endtask

    // PORT RESET
    static task port_reset_at(int c, real delay_ns, int cycles);
        #(delay_ns);
        port_reset_assert(c);
        repeat (cycles) wait_port_edge(c);
        #(port_period * 0.41);
        set_port_reset(c, 1);
    endtask

    static task wait_handshake(int c);
        int count_before;
        count_before = accepted[c];
        while (accepted[c] == count_before)
            wait_port_edge(c);
    endtask

    static task test_reset_port();
        bit [23:0] pool[$];
        host.r_lat_min = 4;
        host.r_lat_max = 60;
        bring_up(16);
        make_pool(pool, 16, 12, 12, -1);

        // each port reset alone in mid-traffic; the driver holds its request through the reset
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 20;
            stream_left[c] = 100000;
        end
        for (int c = 0; c < 4; c++) begin
            repeat (200 + $urandom_range(300)) @(posedge core_clk);
            port_reset_pulse(c, (c == 3) ? 30 : 8);
            repeat (150) @(posedge core_clk);
        end
        stop_streams();
        wait_quiet(20000.0);

        // a reset in each cycle of a request crossing into the core
        for (int c = 0; c < 4; c++)
            for (int k = 0; k < 7; k++) begin
                lookup(c, pool[$urandom_range(pool.size() - 1)]);
                wait_handshake(c);
                port_reset_at(c, 0.1 + k * 0.45, 8);
                wait_quiet(10000.0);
                lookup(c, pool[k]);
                wait_quiet(10000.0);
            end
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                if (i % 4 == c)
                    lookup(c, pool[i]);
        wait_quiet(20000.0);
        check_counters();
    endtask

    // CORE RESET
    static task wait_host_busy(int reads, int writes, real timeout_ns);
        realtime limit;
        limit = $realtime + timeout_ns;
        while (host.rd_id.size() < reads || host.wr_id.size() + host.aw_id.size() + int'(axi_bvalid) < writes) begin
            @(posedge fab_clk);
            if ($realtime > limit) begin
                fail($realtime, $sformatf("host never had %0d reads and %0d writes outstanding", reads, writes));
                reads = 0;
                writes = 0;
            end
        end
    endtask

    static task check_after_core_reset();
        bit [31:0] data;
        bit error;
        // seeds are lost, and nothing runs until the host port has drained
        read_until_accepted(REG_STATUS, data, error);
        if (error)
            fail($realtime, "AHB still refused long after core reset");
        if (host.stray_outstanding() > 0 && (data[ST_HOST_QUIET] || data[ST_RUN]))
            fail($realtime, $sformatf("STATUS %08h with %0d host transactions from before the core reset outstanding", data,
                                      host.stray_outstanding()));
        reg_expect(REG_SEED_A + 16'h4, 32'hFFFF_FFFF, 32'h0, "SEED_A after core reset");
        reg_expect(REG_SEED_B + 16'h5C, 32'hFFFF_FFFF, 32'h0, "SEED_B after core reset");
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    endtask

    static task test_reset_core();
        bit [23:0] pool[$];
        bit [31:0] data;
        bit error;
        bit [23:0] victim;
        host.r_lat_min = 250;
        host.r_lat_max = 600;
        host.b_lat_min = 200;
        host.b_lat_max = 400;
        bring_up(16);
        make_pool(pool, 16, 12, 12, -1);

        // fetches and a write outstanding, the host answering late
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 40;
            stream_left[c] = 100000;
        end
        random_command(pool);
        wait_host_busy(3, 1, 6000.0);
        fork
            core_reset_pulse(8);
            begin
                // a command held through the reset, presented in its first cycle after
                repeat (3) @(posedge core_clk);
                send_command(OP_RESERVED, 24'($urandom), 24'($urandom), 24'($urandom));
            end
        join
        ahb_access(0, REG_SEED_A, '0, 3'b010, data, error);
        if (!error && data != 0)
            fail($realtime, $sformatf("SEED_A[0] reads %08h in the first cycle after core reset", data));
        stop_streams();
        check_after_core_reset();

        // requests stay refused until software sets LOOKUP_EN again
        repeat (400) @(posedge core_clk);
        configure(16);
        for (int c = 0; c < 4; c++)
            stream_left[c] = 150;
        for (int i = 0; i < 6; i++) begin
            random_command(pool);
            wait_commands(10000.0);
        end
        wait_quiet(40000.0);

        // a delete whose write answers after the core reset
        victim = pool[$urandom_range(15)];
        if (handle_of(victim) != '1) begin
            lookup(1, victim);
            wait_quiet(10000.0);
            host.b_lat_min = 500;
            host.b_lat_max = 500;
            send_command(OP_DELETE, 24'($urandom), handle_of(victim), 24'($urandom));
            wait_host_busy(0, 1, 6000.0);
            core_reset_pulse(60);
            check_after_core_reset();
            configure(16);
            for (int c = 0; c < 4; c++)
                lookup(c, victim);
            wait_quiet(20000.0);
        end
        host.b_lat_min = 2;
        host.b_lat_max = 10;
        host.r_lat_min = 4;
        host.r_lat_max = 40;
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                if (i % 4 == c)
                    lookup(c, pool[i]);
        wait_quiet(20000.0);
        check_counters();
    endtask

    // FABRIC RESET
    static task wait_axi(int event_kind, real timeout_ns);
        realtime limit;
        bit seen;
        limit = $realtime + timeout_ns;
        seen = 0;
        while (!seen) begin
            @(posedge fab_clk);
            case (event_kind)
                0: seen = axi_arvalid === 1'b1;
                1: seen = axi_arvalid === 1'b1 && axi_arready === 1'b1;
                2: seen = axi_rvalid === 1'b1;
                3: seen = axi_rvalid === 1'b1 && axi_rready === 1'b1;
                4: seen = axi_awvalid === 1'b1 && axi_awready === 1'b1;
                5: seen = axi_bvalid === 1'b1;
                6: seen = axi_bvalid === 1'b1 && axi_bready === 1'b1;
                7: seen = cmd_op.size() != 0;
                default: seen = commands_idle();
            endcase
            if (!seen && $realtime > limit) begin
                fail($realtime, $sformatf("AXI event %0d never came", event_kind));
                seen = 1;
            end
        end
    endtask

    static task fab_reset_and_recover();
        bit [31:0] data;
        bit error;
        bit [31:0] limit;
        bit write_error;
        // alternately a read and a write in the first cycle that the master's synchronizer allows after the reset
        fab_resets++;
        fab_reset_pulse(8);
        if (fab_resets % 2 == 0) begin
            ahb_access(0, REG_ID, '0, 3'b010, data, error);
            if (!error && data != ID_VALUE)
                fail($realtime, $sformatf("ID reads %08h with OKAY in the first cycle after fab reset", data));
            recover(0);
        end else begin
            limit = 32'd20 + fab_resets;
            ahb_access(1, REG_IDLE_LIMIT, limit, 3'b010, data, write_error);
            recover(0);
            reg_read(REG_IDLE_LIMIT, data);
            if (!write_error && data != limit)
                fail($realtime, $sformatf("write of %0d to IDLE_LIMIT got OKAY in the first cycle after fab reset, register reads %0d",
                                          limit, data));
            reg_write(REG_IDLE_LIMIT, idle_limit_now);
        end
        reg_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0007, "STATUS after the fab-reset cleanup");

        // a fab reset changes no register
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl_shadow, "CTRL after fab reset");
        reg_expect(REG_BASE_LO, 32'hFFFF_FFFF, {table_base[31:4], 4'b0}, "BASE_LO after fab reset");
        reg_expect(REG_BASE_HI, 32'hFFFF_FFFF, {16'b0, table_base[47:32]}, "BASE_HI after fab reset");
        reg_expect(REG_SEED_B + 16'(4 * (fab_resets % 24)), 32'hFFFF_FFFF, seed_b[fab_resets % 24], "SEED_B after fab reset");
    endtask

    static task test_reset_fab();
        bit [23:0] key;
        bit [23:0] src;
        bit [23:0] other;
        int events [7];
        int fetch_events [16];
        int fetch_offsets [16];
        events = '{7, 4, 4, 5, 6, 6, 8};
        fetch_events = '{0, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3};
        fetch_offsets = '{0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
        host.r_lat_min = 20;
        host.r_lat_max = 60;
        host.b_lat_min = 20;
        host.b_lat_max = 60;
        bring_up(4);

        // a fab reset in each phase of a delete, with the next command offered across the reset
        foreach (events[p]) begin
            key = fresh_key(-1, -1);
            src = place_key(key, 0);
            other = fresh_key(-1, -1);
            lookup(p % 4, key);
            wait_quiet(10000.0);
            send_command(OP_DELETE, 24'($urandom), src, 24'($urandom));
            wait_axi(events[p], 5000.0);
            repeat ((p == 2 || p == 5) ? 3 : 0) @(posedge fab_clk);
            send_command(OP_INSERT, other, 24'($urandom), {h3(other, 0), 2'(random_free_slot(table_read(h3(other, 0))))});
            fab_reset_and_recover();
            wait_commands(5000.0);
            for (int c = 0; c < 4; c++) begin
                lookup(c, key);
                lookup(c, other);
            end
            wait_quiet(10000.0);
            wait_gates_closed(6'h3F, 3000.0, "gates after a fab reset in a delete");
        end

        // a fab reset in each phase of a fetch, and at each fab cycle after its R beat
        foreach (fetch_events[p]) begin
            key = fresh_key(-1, -1);
            // before any beat has been taken the lookup of an absent key can only end with err
            if (p < 3)
                must_now[p % 4] = MUST_ERR;
            else
                void'(place_key(key, p % 2));
            lookup(p % 4, key);
            repeat (4) @(posedge port_clk0);
            must_now[p % 4] = MUST_ANY;
            wait_axi(fetch_events[p], 5000.0);
            repeat (fetch_offsets[p]) @(posedge fab_clk);
            fab_reset_and_recover();
            wait_quiet(10000.0);
            for (int c = 0; c < 4; c++)
                lookup(c, key);
            wait_quiet(10000.0);
            wait_gates_closed(6'h3F, 3000.0, "gates after a fab reset in a fetch");
        end

        // every entry waits for the host when the reset comes, early with fetches still queued and late
        // with all of them at the host. The host answers no sooner than 600 ns, so a result within 300 ns
        // of the release comes from the cleanup and must be err. One reset is long.
        for (int round = 0; round < 2; round++) begin
            bit [23:0] keys [4][$];
            int results_before [4];
            host.r_lat_min = 600;
            host.r_lat_max = 800;
            for (int c = 0; c < 4; c++) begin
                untouched_keys(keys[c], 40);
                results_before[c] = got_results[c];
                gap_pct[c] = 40;
                for (int i = 0; i < keys[c].size(); i++)
                    lookup(c, keys[c][i]);
            end
            repeat (round == 0 ? 100 : 400) @(posedge core_clk);
            early_err_before = $realtime;
            early_err_until = NEVER;
            fab_reset_pulse(round == 0 ? 8 : 40);
            early_err_until = $realtime + 300.0;
            recover(0);
            wait_quiet(20000.0);
            early_err_before = 0.0;
            for (int c = 0; c < 4; c++)
                if (got_results[c] - results_before[c] != 40)
                    fail($realtime, $sformatf("channel %0d: %0d results for 40 lookups across a fab reset",
                                              c, got_results[c] - results_before[c]));
            host.r_lat_min = 20;
            host.r_lat_max = 60;
        end

        // Entries that the cleanup ends stay live until it is over, while lookups that hit in the cache free
        // theirs at once. Channel c has 8 + c lookups waiting on the host and a stream of hits when the reset
        // comes, and CH_STATUS, read in the first access after the release, must count only the waiting ones.
        for (int c = 0; c < 4; c++) begin
            bit [23:0] waiting[$];
            bit [23:0] cached[$];
            bit [31:0] data;
            realtime released;
            int reads_before;
            bit warm;
            untouched_keys(cached, 6);
            foreach (cached[i])
                void'(place_key(cached[i], i % 2));
            warm = 0;
            for (int pass = 0; pass < 4 && !warm; pass++) begin
                reads_before = host.reads_total;
                gap_pct[c] = 80;
                foreach (cached[i])
                    lookup(c, cached[i]);
                wait_quiet(10000.0);
                warm = host.reads_total == reads_before;
            end
            if (!warm)
                fail($realtime, $sformatf("channel %0d: keys for the hit stream still fetched on the fourth pass", c));

            host.r_lat_min = 600;
            host.r_lat_max = 800;
            untouched_keys(waiting, 8 + c);
            gap_pct[c] = 0;
            foreach (waiting[i])
                lookup(c, waiting[i]);
            stream_keys[c] = cached;
            stream_left[c] = 100000;
            repeat (150) @(posedge core_clk);
            fab_reset_pulse(8);
            released = $realtime;
            // The cleanup ends 32 core cycles after the core side sees the release, about 30 ns after the
            // pin rises, so a read answered within 28 ns was sampled inside it.
            reg_read(REG_CHANNEL + 16'(32 * c) + 16'h10, data);
            if ($realtime - released > 28.0)
                fail($realtime, $sformatf("CH_STATUS[%0d] read took until %0.1f ns after the fab reset, past the cleanup", c,
                                          $realtime - released));
            else if (data[5:0] != waiting.size())
                fail($realtime, $sformatf("CH_STATUS[%0d] shows %0d live entries during the cleanup, %0d lookups were waiting on the host",
                                          c, data[5:0], waiting.size()));
            stop_streams();
            recover(0);
            wait_quiet(20000.0);
            host.r_lat_min = 20;
            host.r_lat_max = 60;
        end

        // misses queued across the reset; afterwards other buckets of the same sets must hit right
        for (int round = 0; round < 3; round++) begin
            bit [23:0] missing [4];
            bit [23:0] neighbour [4];
            bit found;
            for (int c = 0; c < 4; c++) begin
                found = 0;
                while (!found) begin
                    bit [21:0] x;
                    missing[c] = fresh_key(-1, -1);
                    x = h3(missing[c], 0);
                    found = !set_used.exists(int'(x[9:0])) && table_read(x) == 0;
                    if (found)
                        found = solve_key(0, {x[21:10] ^ 12'(1 + $urandom_range(4094)), x[9:0]}, neighbour[c]);
                end
                mark_sets(missing[c]);
                lookup(c, missing[c]);
                lookup(c, missing[c]);
            end
            repeat (round * 7) @(posedge core_clk);
            fab_reset_and_recover();
            wait_quiet(10000.0);
            for (int c = 0; c < 4; c++) begin
                void'(place_key(neighbour[c], 0));
                lookup(c, neighbour[c]);
                lookup(c, missing[c]);
            end
            wait_quiet(10000.0);
            for (int c = 0; c < 4; c++) begin
                lookup(c, neighbour[c]);
                lookup((c + 1) % 4, missing[c]);
            end
            wait_quiet(10000.0);
        end
        check_counters();
    endtask

    // ALL RESETS
    static task test_reset_all();
        bit [23:0] pool[$];
        bit [31:0] data;
        bit error;
        host.r_lat_min = 4;
        host.r_lat_max = 80;
        bring_up(16);
        make_pool(pool, 16, 12, 12, -1);
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = 30;
            stream_left[c] = 100000;
        end

        // every reset together at its minimum length, from a running state
        random_command(pool);
        repeat (100 + $urandom_range(200)) @(posedge core_clk);
        all_reset_pulse(8);
        ahb_access(0, REG_ID, '0, 3'b010, data, error);
        stop_streams();
        recover(1);
        wait_quiet(20000.0);

        // each alone at its minimum length in mid-traffic
        for (int c = 0; c < 4; c++)
            stream_left[c] = 100000;
        random_command(pool);
        for (int c = 0; c < 4; c++) begin
            repeat (100 + $urandom_range(100)) @(posedge core_clk);
            port_reset_pulse(c, 8);
        end
        repeat (100 + $urandom_range(100)) @(posedge core_clk);
        fab_reset_and_recover();
        repeat (100 + $urandom_range(100)) @(posedge core_clk);
        core_reset_pulse(8);
        stop_streams();
        recover(1);
        wait_quiet(20000.0);

        // core reset in each cycle of a request crossing from a port
        for (int k = 0; k < 5; k++) begin
            lookup(k % 4, pool[k]);
            wait_handshake(k % 4);
            #(0.1 + k * core_period);
            core_reset_assert();
            repeat (8) @(posedge core_clk);
            #(core_period * 0.37);
            core_reset_release();
            recover(1);
            wait_quiet(10000.0);
        end

        // fab or core reset in each cycle of a host beat crossing into the core
        for (int k = 0; k < 6; k++) begin
            bit [23:0] key;
            key = fresh_key(-1, -1);
            void'(place_key(key, 0));
            lookup(k % 4, key);
            wait_axi(3, 5000.0);
            #(0.2 + k * 0.93);
            if (k % 2 == 0) begin
                fab_reset_assert();
                repeat (8) @(posedge fab_clk);
                #(fab_period * 0.43);
                fab_reset_release();
                recover(0);
            end else begin
                core_reset_assert();
                repeat (8) @(posedge core_clk);
                #(core_period * 0.37);
                core_reset_release();
                recover(1);
            end
            wait_quiet(10000.0);
            lookup((k + 1) % 4, key);
            wait_quiet(10000.0);
        end

        // core reset in each cycle of a register access crossing
        for (int k = 0; k < 4; k++) begin
            fork
                ahb_access(0, REG_IDLE_LIMIT, '0, 3'b010, data, error);
                begin
                    repeat (k + 1) @(posedge fab_clk);
                    #0.3;
                    core_reset_assert();
                    repeat (8) @(posedge core_clk);
                    #(core_period * 0.37);
                    core_reset_release();
                end
            join
            recover(1);
        end

        // fab reset in each fab cycle of the AXI FIFOs' clear handshake after a core reset that
        // caught a write in flight
        for (int k = 0; k < 12; k++) begin
            random_command(pool);
            if (iq_op.size() != 0)
                wait_axi(4, 5000.0);
            core_reset_pulse(8);
            repeat (k) @(posedge fab_clk);
            #(fab_period * 0.43);
            fab_reset_assert();
            repeat (8) @(posedge fab_clk);
            #(fab_period * 0.43);
            fab_reset_release();
            recover(1);
            random_command(pool);
            wait_commands(5000.0);
            lookup(k % 4, pool[k]);
            wait_quiet(10000.0);
        end
        for (int c = 0; c < 4; c++)
            foreach (pool[i])
                if (i % 4 == c)
                    lookup(c, pool[i]);
        wait_quiet(20000.0);
        check_counters();
    endtask

    // RANDOM
    // streams on every channel with commands on the same keys, and the force bits changing
    static task random_phase(bit [23:0] pool[$], int lookups, int max_gap);
        bit [31:0] data;
        bit done;
        for (int c = 0; c < 4; c++) begin
            stream_keys[c] = pool;
            gap_pct[c] = $urandom_range(max_gap);
            stream_left[c] = lookups;
        end
        done = 0;
        fork
            begin
                while (stream_left[0] + stream_left[1] + stream_left[2] + stream_left[3] != 0) begin
                    random_command(pool);
                    wait_commands(10000.0);
                    repeat ($urandom_range(60)) @(posedge core_clk);
                end
                done = 1;
            end
            begin
                while (!done) begin
                    repeat (200 + $urandom_range(400)) @(posedge core_clk);
                    ctrl_write(32'h1 | ($urandom_range(63) << 1));
                    status_read(data);
                end
                ctrl_write(32'h1);
            end
        join
        wait_quiet(40000.0);
    endtask

    static task test_random();
        bit [23:0] pool[$];
        bit [23:0] one_bank[$];
        host.ready_pct = 50 + $urandom_range(50);
        host.r_lat_min = 2;
        host.r_lat_max = 20 + $urandom_range(120);
        host.b_lat_min = 2;
        host.b_lat_max = 10 + $urandom_range(40);
        host.rresp_err_pct = 3;
        host.bresp_err_pct = 5;
        host.read_early_pct = 25;
        bring_up($urandom_range(20));
        make_pool(pool, 20, 16, 12, -1);
        random_phase(pool, 250, 70);

        // one bank: host beats, invalidates and lookups back to back
        make_pool(one_bank, 8, 6, 4, $urandom_range(3));
        host.r_lat_max = 20;
        random_phase(one_bank, 120, 20);
        host.rresp_err_pct = 0;
        host.bresp_err_pct = 0;
        check_counters();
    endtask

endclass

// MAIN
initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    host.trace = $test$plusargs("trace");
    trace_ports = $test$plusargs("trace_ports");
    void'($urandom(seed));
    $display("clu_tb: test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
    fork
        begin
            #(watchdog_ns);
            fail($realtime, $sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
            bench::finish_bench();
        end
    join_none
    case (test_name)
        "workload": bench::test_workload();
        "idle": bench::test_idle();
        "miss": bench::test_miss();
        "insert": bench::test_insert();
        "errors": bench::test_errors();
        "ahb": bench::test_ahb();
        "gating": bench::test_gating();
        "reset_port": bench::test_reset_port();
        "reset_core": bench::test_reset_core();
        "reset_fab": bench::test_reset_fab();
        "reset_all": bench::test_reset_all();
        "random": bench::test_random();
        default: fail($realtime, $sformatf("unknown test %s", test_name));
    endcase
    bench::finish_bench();
end

endmodule
