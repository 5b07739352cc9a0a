// Lookup front end, from the FIFO read register to the boundary request register.
module clu_chan_request (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gate_open,        // the coming edge passes the channel gate
    input  wire         run,

    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [23:0]  fifo_key,

    input  wire         alloc_ready,
    input  wire [5:0]   alloc_entry,
    output wire         alloc_take,

    input  wire         retry_valid,
    input  wire [5:0]   retry_entry,
    input  wire [23:0]  retry_key,
    output wire         retry_take,

    input  wire [527:0] seed_a,
    input  wire [527:0] seed_b,

    output wire         start_valid,
    output wire [5:0]   start_entry,
    output wire [21:0]  hash_a,
    output wire [21:0]  hash_b,

    output wire         bkq_valid,
    output wire [21:0]  bkq_bucket,
    output wire [5:0]   bkq_entry,
    output wire         bkq_sel,
    input  wire         bkq_grant,

    output wire         busy
);

// FIFO read register
reg         lookup_valid_q;
reg  [23:0] lookup_key_q;
reg  [5:0]  lookup_entry_q;

// request queue, oldest in slot 0, kept packed
reg  [2:0]  queue_valid_q;
reg  [21:0] queue_bucket_q [0:2];
reg  [5:0]  queue_entry_q [0:2];
reg  [2:0]  queue_sel_q;

// boundary request register
reg         bkq_valid_q;
reg  [21:0] bkq_bucket_q;
reg  [5:0]  bkq_entry_q;
reg         bkq_sel_q;
reg         bkq_toggle_q;                 // flips on every load of a request
reg         bkq_seen_q;

wire        taken;
wire [1:0]  queue_count;
wire [2:0]  queue_after;
wire        room;
wire        next_valid;
wire [21:0] next_bucket;
wire [5:0]  next_entry;
wire        next_sel;
wire        bkq_load;
wire        candidate_valid;
wire [21:0] candidate_bucket;
wire [5:0]  candidate_entry;
wire        candidate_sel;

reg  [2:0]  pop_valid;
reg  [21:0] pop_bucket [0:2];
reg  [5:0]  pop_entry [0:2];
reg  [2:0]  pop_sel;
reg  [2:0]  push_valid;
reg  [21:0] push_bucket [0:2];
reg  [5:0]  push_entry [0:2];
reg  [2:0]  push_sel;

integer slot;

// CYCLE 0: FIFO READ OR RETRY
// The boundary register reports a load one cycle late (taken). That load
// always came from queue slot 0 as it stands now, which is popped at the end
// of this cycle. A new lookup is read only if the queue, after this cycle's
// pop and push, leaves room for both of its buckets even without a grant.
assign taken = bkq_toggle_q ^ bkq_seen_q;
assign queue_count = {1'b0, queue_valid_q[0]} + {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};
assign queue_after = {1'b0, queue_count} - {2'b0, taken} + {1'b0, lookup_valid_q, 1'b0};
assign room = queue_after <= 3'd1;

assign retry_take = room & retry_valid;
assign fifo_ready = room & ~retry_valid & run & alloc_ready & gate_open;
assign alloc_take = fifo_valid & fifo_ready;

always @(posedge clk) begin
    if (!rst_n) begin
        lookup_valid_q <= 1'b0;
    end else begin
        lookup_valid_q <= retry_take | alloc_take;
    end
end

always @(posedge clk) begin
    if (retry_take) begin
        lookup_key_q <= retry_key;
        lookup_entry_q <= retry_entry;
    end else if (alloc_take) begin
        lookup_key_q <= fifo_key;
        lookup_entry_q <= alloc_entry;
    end
end

// CYCLE 1: HASHES
clu_chan_hash u_hash_a (
    .key    (lookup_key_q),
    .seed   (seed_a),
    .bucket (hash_a)
);

clu_chan_hash u_hash_b (
    .key    (lookup_key_q),
    .seed   (seed_b),
    .bucket (hash_b)
);

assign start_valid = lookup_valid_q;
assign start_entry = lookup_entry_q;

// NEXT REQUEST
// Bucket A goes straight from the hash into the boundary register when
// nothing older waits, so a lookup without contention reaches it in cycle 2.
assign next_valid = taken ? queue_valid_q[1] : queue_valid_q[0];
assign next_bucket = taken ? queue_bucket_q[1] : queue_bucket_q[0];
assign next_entry = taken ? queue_entry_q[1] : queue_entry_q[0];
assign next_sel = taken ? queue_sel_q[1] : queue_sel_q[0];

assign candidate_valid = next_valid | lookup_valid_q;
assign candidate_bucket = next_valid ? next_bucket : hash_a;
assign candidate_entry = next_valid ? next_entry : lookup_entry_q;
assign candidate_sel = next_valid & next_sel;

// QUEUE
always @(*) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
        pop_bucket[slot] = queue_bucket_q[slot];
        pop_entry[slot] = queue_entry_q[slot];
    end
    pop_valid = queue_valid_q;
    pop_sel = queue_sel_q;
    if (taken) begin
        pop_valid = {1'b0, queue_valid_q[2:1]};
        pop_sel = {1'b0, queue_sel_q[2:1]};
        for (slot = 0; slot < 2; slot = slot + 1) begin
            pop_bucket[slot] = queue_bucket_q[slot+1];
            pop_entry[slot] = queue_entry_q[slot+1];
        end
    end
end

// After the pop at most one slot is in use whenever a lookup is hashed.
always @(*) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
        push_bucket[slot] = pop_bucket[slot];
        push_entry[slot] = pop_entry[slot];
    end
    push_valid = pop_valid;
    push_sel = pop_sel;
    if (lookup_valid_q) begin
        if (pop_valid[0]) begin
            push_valid[2:1] = 2'b11;
            push_sel[2:1] = 2'b10;
            push_bucket[1] = hash_a;
            push_bucket[2] = hash_b;
            push_entry[1] = lookup_entry_q;
            push_entry[2] = lookup_entry_q;
        end else begin
            push_valid[1:0] = 2'b11;
            push_sel[1:0] = 2'b10;
            push_bucket[0] = hash_a;
            push_bucket[1] = hash_b;
            push_entry[0] = lookup_entry_q;
            push_entry[1] = lookup_entry_q;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        queue_valid_q <= 3'b000;
    end else begin
        queue_valid_q <= push_valid;
    end
end

always @(posedge clk) begin
    queue_sel_q <= push_sel;
    for (slot = 0; slot < 3; slot = slot + 1) begin
        queue_bucket_q[slot] <= push_bucket[slot];
        queue_entry_q[slot] <= push_entry[slot];
    end
end

// BOUNDARY REQUEST REGISTER
// bkq_grant arrives late in the cycle and drives only this load enable.
assign bkq_load = bkq_grant | ~bkq_valid_q;

always @(posedge clk) begin
    if (!rst_n) begin
        bkq_valid_q <= 1'b0;
        bkq_toggle_q <= 1'b0;
        bkq_seen_q <= 1'b0;
    end else begin
        bkq_seen_q <= bkq_toggle_q;
        if (bkq_load) begin
            bkq_valid_q <= candidate_valid;
        end
        if (bkq_load & candidate_valid) begin
            bkq_toggle_q <= ~bkq_toggle_q;
        end
    end
end

always @(posedge clk) begin
    if (bkq_load) begin
        bkq_bucket_q <= candidate_bucket;
        bkq_entry_q <= candidate_entry;
        bkq_sel_q <= candidate_sel;
    end
end

assign bkq_valid = bkq_valid_q;
assign bkq_bucket = bkq_bucket_q;
assign bkq_entry = bkq_entry_q;
assign bkq_sel = bkq_sel_q;

assign busy = lookup_valid_q | queue_valid_q[0] | bkq_valid_q;

endmodule
