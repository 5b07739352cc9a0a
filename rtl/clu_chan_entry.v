// One miss-table entry and the progress of its two buckets.
module clu_chan_entry (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        alloc,           // taken from the free list
    input  wire [23:0] alloc_key,
    input  wire [7:0]  alloc_tag,

    input  wire        start,           // both buckets issued, first time or retry
    input  wire [21:0] hash_a,
    input  wire [21:0] hash_b,

    input  wire        resp_here,       // compare register holds a response for this entry
    input  wire        resp_sel,
    input  wire        resp_miss,       // fetch needed
    input  wire        resp_error,
    input  wire        resp_hit,

    input  wire        fetch_held_a,    // fetch pick register holds this bucket
    input  wire        fetch_held_b,
    input  wire        retry_pick,
    input  wire        result_pick,
    input  wire        result_sent,

    input  wire        mv_active,
    input  wire [23:0] mv_key,
    input  wire        host_abort,

    output wire        live,
    output wire        fetch_a,
    output wire        fetch_b,
    output wire        retry_request,
    output wire        result_request,
    output wire        send_hit,
    output wire        send_err,
    output wire        send_miss,
    output wire [23:0] key,
    output wire [7:0]  tag,
    output wire [21:0] bucket_a,
    output wire [21:0] bucket_b
);

// per-bucket progress
localparam [1:0] SEL_IDLE  = 2'd0;   // answered, or not issued
localparam [1:0] SEL_BANK  = 2'd1;   // bank response expected
localparam [1:0] SEL_FETCH = 2'd2;   // bank missed, fetch not yet picked
localparam [1:0] SEL_HOST  = 2'd3;   // host beat expected

reg [23:0] key_q;
reg [7:0]  tag_q;
reg [21:0] bucket_a_q;
reg [21:0] bucket_b_q;
reg        live_q;
reg [1:0]  state_a_q;
reg [1:0]  state_b_q;
reg        sent_q;                   // result has been sent or is in the fast stage
reg        error_q;                  // a bucket ended in ERROR
reg        drain_q;                  // aborted host wait, held until host_abort falls
reg        marked_q;
reg        retry_wait_q;             // marked would-be miss, waiting for the move to end
reg        retry_request_q;
reg        result_request_q;

wire [1:0] state_this;
wire [1:0] state_other;
wire       accepted;
wire       resolve;
wire       would_miss;
wire       mark_now;
wire       hold_miss;
wire [1:0] post_a;
wire [1:0] post_b;
wire       abort_a;
wire       abort_b;
wire [1:0] next_a;
wire [1:0] next_b;
wire       send_any;
wire       release_retry;
wire       free;

// RESPONSE
assign state_this = resp_sel ? state_b_q : state_a_q;
assign state_other = resp_sel ? state_a_q : state_b_q;
assign accepted = resp_here & live_q & ((state_this == SEL_BANK) | (state_this == SEL_HOST));

// RESULT DECISION
assign resolve = accepted & ~resp_miss & ~resp_hit & ~sent_q & (state_other == SEL_IDLE);
assign would_miss = resolve & ~error_q & ~resp_error;

// The decision reads the registered mark, which lags mv_active by two cycles.
// A move cannot have changed what those responses saw in that time, because
// its first host write is only issued once mv_active is up.
assign hold_miss = would_miss & marked_q;

assign send_hit = accepted & resp_hit & ~sent_q;
assign send_err = resolve & (error_q | resp_error);
assign send_miss = would_miss & ~marked_q;
assign send_any = send_hit | send_err | send_miss;

// BUCKET STATES
assign post_a = (accepted & ~resp_sel) ? (resp_miss ? SEL_FETCH : SEL_IDLE) : state_a_q;
assign post_b = (accepted & resp_sel) ? (resp_miss ? SEL_FETCH : SEL_IDLE) : state_b_q;
assign abort_a = host_abort & ((post_a == SEL_FETCH) | (post_a == SEL_HOST));
assign abort_b = host_abort & ((post_b == SEL_FETCH) | (post_b == SEL_HOST));
assign next_a = start ? SEL_BANK : abort_a ? SEL_IDLE : (fetch_held_a & (post_a == SEL_FETCH)) ? SEL_HOST : post_a;
assign next_b = start ? SEL_BANK : abort_b ? SEL_IDLE : (fetch_held_b & (post_b == SEL_FETCH)) ? SEL_HOST : post_b;

always @(posedge clk) begin
    if (!rst_n) begin
        state_a_q <= SEL_IDLE;
        state_b_q <= SEL_IDLE;
    end else begin
        state_a_q <= next_a;
        state_b_q <= next_b;
    end
end

// LIFE OF THE ENTRY
assign free = live_q & sent_q & (state_a_q == SEL_IDLE) & (state_b_q == SEL_IDLE) & ~drain_q;
assign release_retry = retry_wait_q & ~mv_active;

always @(posedge clk) begin
    if (!rst_n) begin
        live_q <= 1'b0;
        sent_q <= 1'b0;
        error_q <= 1'b0;
        drain_q <= 1'b0;
    end else if (alloc) begin
        live_q <= 1'b1;
        sent_q <= 1'b0;
        error_q <= 1'b0;
        drain_q <= 1'b0;
    end else begin
        live_q <= live_q & ~free;
        sent_q <= sent_q | send_any | result_sent;
        error_q <= error_q | (accepted & resp_error) | abort_a | abort_b;
        drain_q <= abort_a | abort_b | (drain_q & host_abort);
    end
end

// MOVE MARK AND RETRY
assign mark_now = mv_active & (key_q == mv_key);

always @(posedge clk) begin
    if (!rst_n) begin
        marked_q <= 1'b0;
        retry_wait_q <= 1'b0;
        retry_request_q <= 1'b0;
    end else if (alloc) begin
        marked_q <= 1'b0;
        retry_wait_q <= 1'b0;
        retry_request_q <= 1'b0;
    end else begin
        marked_q <= (marked_q | mark_now) & ~release_retry;
        retry_wait_q <= (retry_wait_q & mv_active) | hold_miss;
        retry_request_q <= (retry_request_q & ~retry_pick) | release_retry;
    end
end

// ERROR RESULT AFTER host_abort
// Raised when the abort itself ends the lookup, so no response will bring the result.
always @(posedge clk) begin
    if (!rst_n) begin
        result_request_q <= 1'b0;
    end else if (alloc) begin
        result_request_q <= 1'b0;
    end else begin
        result_request_q <= (result_request_q & ~result_pick)
                            | ((abort_a | abort_b) & (next_a == SEL_IDLE) & (next_b == SEL_IDLE) & ~sent_q & ~send_any);
    end
end

// LOOKUP DATA
always @(posedge clk) begin
    if (alloc) begin
        key_q <= alloc_key;
        tag_q <= alloc_tag;
    end
end

always @(posedge clk) begin
    if (start) begin
        bucket_a_q <= hash_a;
        bucket_b_q <= hash_b;
    end
end

assign live = live_q;
assign fetch_a = state_a_q == SEL_FETCH;
assign fetch_b = state_b_q == SEL_FETCH;
assign retry_request = retry_request_q;
assign result_request = result_request_q;
assign key = key_q;
assign tag = tag_q;
assign bucket_a = bucket_a_q;
assign bucket_b = bucket_b_q;

endmodule
