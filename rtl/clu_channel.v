// Lookup channel partition for one port.
module clu_channel #(
    parameter MISS_DEPTH = 37
) (
    input  wire         port_clk,
    input  wire         port_rst_n,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [23:0]  req_id,
    input  wire [7:0]   req_tag,
    output wire         res_valid,
    output wire         res_hit,
    output wire         res_err,
    output wire [23:0]  res_handle,
    output wire [7:0]   res_tag,
    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         bkq_valid,
    output wire [21:0]  bkq_bucket,
    output wire [5:0]   bkq_entry,
    output wire         bkq_sel,
    input  wire         bkq_grant,
    input  wire         bkr_valid,
    input  wire [1:0]   bkr_status,
    input  wire [5:0]   bkr_entry,
    input  wire         bkr_sel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] bkr_data,         // slot bits 30:24 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         fch_valid,
    input  wire         fch_ready,
    output wire [21:0]  fch_bucket,
    output wire [5:0]   fch_entry,
    output wire         fch_sel,
    input  wire         mv_active,
    input  wire [23:0]  mv_key,
    input  wire         run_enable,
    input  wire         host_abort,
    input  wire         gate_force,
    input  wire [15:0]  idle_limit,
    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  cfg_wdata,        // seed rows take bits 21:0
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,
    output wire         busy,
    output wire         gate_open,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,          // chains are stitched after synthesis
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         test_mode,
    output wire [3:0]   scan_out
);

wire                  core_rst_sync_n;
wire                  port_rst_sync_n;
wire                  core_gclk;
wire                  gate_enable;

// free-branch input registers
reg                   mv_active_q;
reg  [23:0]           mv_key_q;
reg                   host_abort_q;
reg                   run_q;
reg                   gate_force_q;
reg  [15:0]           idle_limit_q;
reg                   busy_q;
reg                   gate_open_q;

wire                  run_port;
wire                  core_up_port;
wire                  stage_valid;
wire                  stage_ready;
wire [31:0]           stage_data;
wire                  fifo_valid;
wire                  fifo_ready;
wire [31:0]           fifo_data;

wire [527:0]          seed_a;
wire [527:0]          seed_b;

wire                  alloc_ready;
wire [5:0]            alloc_entry;
wire                  alloc_take;
wire                  retry_valid;
wire [5:0]            retry_entry;
wire [23:0]           retry_key;
wire                  retry_take;
wire                  start_valid;
wire [5:0]            start_entry;
wire [21:0]           hash_a;
wire [21:0]           hash_b;
wire [5:0]            read_entry;
wire                  read_sel;
wire [23:0]           read_key;
wire [21:0]           read_bucket;
wire [7:0]            read_tag;
wire                  cmp_valid;
wire [5:0]            cmp_entry;
wire                  cmp_sel;
wire                  cmp_miss;
wire                  cmp_error;
wire                  cmp_hit;
wire                  send_hit;
wire                  send_err;
wire                  send_miss;
wire                  slow_valid;
wire [7:0]            slow_tag;
wire                  slow_take;
wire [MISS_DEPTH-1:0] live;
wire                  live_any;
wire [31:0]           lookups;
wire [31:0]           hits;
wire [31:0]           misses;
wire [31:0]           errors;
wire                  request_busy;
wire                  result_busy;
wire                  config_busy;
wire                  channel_busy;

// RESETS
clu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
);

clu_reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (port_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_sync_n)
);

// FREE-BRANCH INPUT REGISTERS
// The move broadcast and host_abort are taken here so that a gated channel
// still holds their current values when it wakes.
always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
        mv_active_q <= 1'b0;
        host_abort_q <= 1'b0;
        run_q <= 1'b0;
        gate_force_q <= 1'b0;
    end else begin
        mv_active_q <= mv_active;
        host_abort_q <= host_abort;
        run_q <= run_enable;
        gate_force_q <= gate_force;
    end
end

always @(posedge core_clk) begin
    mv_key_q <= mv_key;
    idle_limit_q <= idle_limit;
end

// CHANNEL CLOCK GATE
assign channel_busy = fifo_valid | live_any | request_busy | result_busy | config_busy;

clu_idle u_idle (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .busy        (channel_busy),
    .force_on    (gate_force_q),
    .test_mode   (test_mode),
    .idle_limit  (idle_limit_q),
    .gate_enable (gate_enable)
);

clu_clk_gate u_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (core_gclk)
);

always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
        busy_q <= 1'b1;
        gate_open_q <= 1'b1;
    end else begin
        busy_q <= channel_busy | gate_enable;
        gate_open_q <= gate_enable;
    end
end

assign busy = busy_q;
assign gate_open = gate_open_q;

// PORT SIDE
clu_sync u_run_sync (
    .clk   (port_clk),
    .rst_n (port_rst_sync_n),
    .d     (run_q),
    .q     (run_port)
);

clu_sync u_core_up_sync (
    .clk   (port_clk),
    .rst_n (port_rst_sync_n),
    .d     (core_rst_sync_n),
    .q     (core_up_port)
);

clu_chan_port u_port (
    .clk        (port_clk),
    .rst_n      (port_rst_sync_n),
    .run        (run_port),
    .core_up    (core_up_port),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_id     (req_id),
    .req_tag    (req_tag),
    .fifo_valid (stage_valid),
    .fifo_ready (stage_ready),
    .fifo_data  (stage_data)
);

clu_async_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (3)
) u_fifo (
    .wr_clk   (port_clk),
    .wr_rst_n (port_rst_sync_n),
    .wr_valid (stage_valid),
    .wr_ready (stage_ready),
    .wr_data  (stage_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_valid (fifo_valid),
    .rd_ready (fifo_ready),
    .rd_data  (fifo_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_empty  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .test_mode (test_mode)
);

// REGISTERS AND SEEDS
clu_chan_config #(
    .MISS_DEPTH (MISS_DEPTH)
) u_config (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata[21:0]),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .lookups   (lookups),
    .hits      (hits),
    .misses    (misses),
    .errors    (errors),
    .live      (live),
    .gate_open (gate_enable),
    .run       (run_q),
    .seed_a    (seed_a),
    .seed_b    (seed_b),
    .busy      (config_busy)
);

// LOOKUP PIPELINE
clu_chan_request u_request (
    .clk         (core_gclk),
    .rst_n       (core_rst_sync_n),
    .gate_open   (gate_enable),
    .run         (run_q),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .fifo_key    (fifo_data[31:8]),
    .alloc_ready (alloc_ready),
    .alloc_entry (alloc_entry),
    .alloc_take  (alloc_take),
    .retry_valid (retry_valid),
    .retry_entry (retry_entry),
    .retry_key   (retry_key),
    .retry_take  (retry_take),
    .seed_a      (seed_a),
    .seed_b      (seed_b),
    .start_valid (start_valid),
    .start_entry (start_entry),
    .hash_a      (hash_a),
    .hash_b      (hash_b),
    .bkq_valid   (bkq_valid),
    .bkq_bucket  (bkq_bucket),
    .bkq_entry   (bkq_entry),
    .bkq_sel     (bkq_sel),
    .bkq_grant   (bkq_grant),
    .busy        (request_busy)
);

clu_chan_miss #(
    .MISS_DEPTH (MISS_DEPTH)
) u_miss (
    .clk         (core_gclk),
    .rst_n       (core_rst_sync_n),
    .alloc_ready (alloc_ready),
    .alloc_entry (alloc_entry),
    .alloc_take  (alloc_take),
    .alloc_key   (fifo_data[31:8]),
    .alloc_tag   (fifo_data[7:0]),
    .retry_valid (retry_valid),
    .retry_entry (retry_entry),
    .retry_key   (retry_key),
    .retry_take  (retry_take),
    .start_valid (start_valid),
    .start_entry (start_entry),
    .hash_a      (hash_a),
    .hash_b      (hash_b),
    .read_entry  (read_entry),
    .read_sel    (read_sel),
    .read_key    (read_key),
    .read_bucket (read_bucket),
    .read_tag    (read_tag),
    .cmp_valid   (cmp_valid),
    .cmp_entry   (cmp_entry),
    .cmp_sel     (cmp_sel),
    .cmp_miss    (cmp_miss),
    .cmp_error   (cmp_error),
    .cmp_hit     (cmp_hit),
    .send_hit    (send_hit),
    .send_err    (send_err),
    .send_miss   (send_miss),
    .slow_valid  (slow_valid),
    .slow_tag    (slow_tag),
    .slow_take   (slow_take),
    .fch_valid   (fch_valid),
    .fch_ready   (fch_ready),
    .fch_bucket  (fch_bucket),
    .fch_entry   (fch_entry),
    .fch_sel     (fch_sel),
    .mv_active   (mv_active_q),
    .mv_key      (mv_key_q),
    .host_abort  (host_abort_q),
    .live        (live),
    .live_any    (live_any)
);

clu_chan_result u_result (
    .clk         (core_gclk),
    .rst_n       (core_rst_sync_n),
    .bkr_valid   (bkr_valid),
    .bkr_status  (bkr_status),
    .bkr_entry   (bkr_entry),
    .bkr_sel     (bkr_sel),
    .bkr_data    (bkr_data),
    .read_entry  (read_entry),
    .read_sel    (read_sel),
    .read_key    (read_key),
    .read_bucket (read_bucket),
    .read_tag    (read_tag),
    .cmp_valid   (cmp_valid),
    .cmp_entry   (cmp_entry),
    .cmp_sel     (cmp_sel),
    .cmp_miss    (cmp_miss),
    .cmp_error   (cmp_error),
    .cmp_hit     (cmp_hit),
    .send_hit    (send_hit),
    .send_err    (send_err),
    .send_miss   (send_miss),
    .host_abort  (host_abort_q),
    .slow_valid  (slow_valid),
    .slow_tag    (slow_tag),
    .slow_take   (slow_take),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_err     (res_err),
    .res_handle  (res_handle),
    .res_tag     (res_tag),
    .lookups     (lookups),
    .hits        (hits),
    .misses      (misses),
    .errors      (errors),
    .busy        (result_busy)
);

assign scan_out = 4'b0000;

endmodule
