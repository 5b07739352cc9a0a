// Response input register, slot compare, result stages and the lookup counters.
module clu_chan_result (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bkr_valid,
    input  wire [1:0]   bkr_status,
    input  wire [5:0]   bkr_entry,
    input  wire         bkr_sel,
    input  wire [127:0] bkr_data,

    output wire [5:0]   read_entry,
    output wire         read_sel,
    input  wire [23:0]  read_key,
    input  wire [21:0]  read_bucket,
    input  wire [7:0]   read_tag,

    output wire         cmp_valid,
    output wire [5:0]   cmp_entry,
    output wire         cmp_sel,
    output wire         cmp_miss,
    output wire         cmp_error,
    output wire         cmp_hit,
    input  wire         send_hit,
    input  wire         send_err,
    input  wire         send_miss,

    input  wire         host_abort,

    input  wire         slow_valid,
    input  wire [7:0]   slow_tag,
    output wire         slow_take,

    output wire         res_valid,
    output wire         res_hit,
    output wire         res_err,
    output wire [23:0]  res_handle,
    output wire [7:0]   res_tag,

    output wire [31:0]  lookups,
    output wire [31:0]  hits,
    output wire [31:0]  misses,
    output wire [31:0]  errors,
    output wire         busy
);

localparam [1:0] STATUS_HIT   = 2'd0;
localparam [1:0] STATUS_MISS  = 2'd1;
localparam [1:0] STATUS_HOST  = 2'd2;
localparam [1:0] STATUS_ERROR = 2'd3;

// response input register
reg         resp_valid_q;
reg  [1:0]  resp_status_q;
reg  [5:0]  resp_entry_q;
reg         resp_sel_q;
reg  [3:0]  resp_slot_valid_q;
reg  [95:0] resp_slot_key_q;

// compare register
reg         cmp_valid_q;
reg         cmp_miss_q;
reg         cmp_error_q;
reg  [5:0]  cmp_entry_q;
reg         cmp_sel_q;
reg         cmp_hit_q;
reg  [1:0]  cmp_slot_q;
reg  [21:0] cmp_bucket_q;
reg  [7:0]  cmp_tag_q;

// fast result register
reg         fast_valid_q;
reg         fast_hit_q;
reg         fast_err_q;
reg  [23:0] fast_handle_q;
reg  [7:0]  fast_tag_q;

reg         res_valid_q;
reg         res_hit_q;
reg         res_err_q;
reg  [23:0] res_handle_q;
reg  [7:0]  res_tag_q;

reg  [31:0] lookups_q;
reg  [31:0] hits_q;
reg  [31:0] misses_q;
reg  [31:0] errors_q;

wire [3:0]  slot_match;
wire        data_status;
wire        miss;
wire        error;
wire        hit;
wire [1:0]  slot;
wire        fast_valid;

genvar slot_index;
integer bit_index;

// CYCLE 7: RESPONSE INPUT REGISTER
// Only the valid bit and key of each slot are kept. Bits 30:24 are ignored.
always @(posedge clk) begin
    if (!rst_n) begin
        resp_valid_q <= 1'b0;
    end else begin
        resp_valid_q <= bkr_valid;
    end
end

always @(posedge clk) begin
    resp_status_q <= bkr_status;
    resp_entry_q <= bkr_entry;
    resp_sel_q <= bkr_sel;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
        resp_slot_valid_q[bit_index] <= bkr_data[32*bit_index+31];
        resp_slot_key_q[24*bit_index +: 24] <= bkr_data[32*bit_index +: 24];
    end
end

assign read_entry = resp_entry_q;
assign read_sel = resp_sel_q;

// CYCLE 8: SLOT COMPARE
generate
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : g_slot
        assign slot_match[slot_index] = resp_slot_valid_q[slot_index] & (resp_slot_key_q[24*slot_index +: 24] == read_key);
    end
endgenerate

assign data_status = (resp_status_q == STATUS_HIT) | (resp_status_q == STATUS_HOST);
assign hit = data_status & (|slot_match);
assign slot = slot_match[0] ? 2'd0 : slot_match[1] ? 2'd1 : slot_match[2] ? 2'd2 : 2'd3;

// A miss seen during host_abort gets no fetch and counts as ERROR.
assign miss = (resp_status_q == STATUS_MISS) & ~host_abort;
assign error = (resp_status_q == STATUS_ERROR) | ((resp_status_q == STATUS_MISS) & host_abort);

always @(posedge clk) begin
    if (!rst_n) begin
        cmp_valid_q <= 1'b0;
    end else begin
        cmp_valid_q <= resp_valid_q;
    end
end

always @(posedge clk) begin
    cmp_miss_q <= miss;
    cmp_error_q <= error;
    cmp_entry_q <= resp_entry_q;
    cmp_sel_q <= resp_sel_q;
    cmp_hit_q <= hit;
    cmp_slot_q <= slot;
    cmp_bucket_q <= read_bucket;
    cmp_tag_q <= read_tag;
end

assign cmp_valid = cmp_valid_q;
assign cmp_entry = cmp_entry_q;
assign cmp_sel = cmp_sel_q;
assign cmp_miss = cmp_miss_q;
assign cmp_error = cmp_error_q;
assign cmp_hit = cmp_hit_q;

// CYCLE 9: FAST RESULT
// The entry that owns the response decides, so at most one result a cycle arrives here.
assign fast_valid = send_hit | send_err | send_miss;

always @(posedge clk) begin
    if (!rst_n) begin
        fast_valid_q <= 1'b0;
    end else begin
        fast_valid_q <= fast_valid;
    end
end

always @(posedge clk) begin
    fast_hit_q <= send_hit;
    fast_err_q <= send_err;
    fast_handle_q <= send_hit ? {cmp_bucket_q, cmp_slot_q} : 24'd0;
    fast_tag_q <= cmp_tag_q;
end

// CYCLE 10: RESULT REGISTER
// Error results ended by host_abort wait for a cycle with no fast result.
assign slow_take = slow_valid & ~fast_valid_q;

always @(posedge clk) begin
    if (!rst_n) begin
        res_valid_q <= 1'b0;
    end else begin
        res_valid_q <= fast_valid_q | slow_valid;
    end
end

always @(posedge clk) begin
    if (fast_valid_q) begin
        res_hit_q <= fast_hit_q;
        res_err_q <= fast_err_q;
        res_handle_q <= fast_handle_q;
        res_tag_q <= fast_tag_q;
    end else begin
        res_hit_q <= 1'b0;
        res_err_q <= slow_valid;
        res_handle_q <= 24'd0;
        res_tag_q <= slow_tag;
    end
end

assign res_valid = res_valid_q;
assign res_hit = res_hit_q;
assign res_err = res_err_q;
assign res_handle = res_handle_q;
assign res_tag = res_tag_q;

// COUNTERS
always @(posedge clk) begin
    if (!rst_n) begin
        lookups_q <= 32'd0;
        hits_q <= 32'd0;
        misses_q <= 32'd0;
        errors_q <= 32'd0;
    end else if (res_valid_q) begin
        lookups_q <= lookups_q + 32'd1;
        hits_q <= hits_q + {31'd0, res_hit_q};
        misses_q <= misses_q + {31'd0, ~res_hit_q & ~res_err_q};
        errors_q <= errors_q + {31'd0, res_err_q};
    end
end

assign lookups = lookups_q;
assign hits = hits_q;
assign misses = misses_q;
assign errors = errors_q;

assign busy = resp_valid_q | cmp_valid_q | fast_valid_q | res_valid_q;

endmodule
