// Miss table with its pickers and the fetch output register.
module clu_chan_miss #(
    parameter MISS_DEPTH = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,

    output reg                   alloc_ready,
    output reg  [5:0]            alloc_entry,
    input  wire                  alloc_take,
    input  wire [23:0]           alloc_key,
    input  wire [7:0]            alloc_tag,

    output reg                   retry_valid,
    output reg  [5:0]            retry_entry,
    output reg  [23:0]           retry_key,
    input  wire                  retry_take,

    input  wire                  start_valid,
    input  wire [5:0]            start_entry,
    input  wire [21:0]           hash_a,
    input  wire [21:0]           hash_b,

    input  wire [5:0]            read_entry,
    input  wire                  read_sel,
    output reg  [23:0]           read_key,
    output reg  [21:0]           read_bucket,
    output reg  [7:0]            read_tag,

    input  wire                  cmp_valid,
    input  wire [5:0]            cmp_entry,
    input  wire                  cmp_sel,
    input  wire                  cmp_miss,
    input  wire                  cmp_error,
    input  wire                  cmp_hit,
    output wire                  send_hit,
    output wire                  send_err,
    output wire                  send_miss,

    output reg                   slow_valid,
    output reg  [7:0]            slow_tag,
    input  wire                  slow_take,

    output wire                  fch_valid,
    input  wire                  fch_ready,
    output wire [21:0]           fch_bucket,
    output wire [5:0]            fch_entry,
    output wire                  fch_sel,

    input  wire                  mv_active,
    input  wire [23:0]           mv_key,
    input  wire                  host_abort,

    output wire [MISS_DEPTH-1:0] live,
    output wire                  live_any
);

wire [MISS_DEPTH-1:0]   alloc_hit;
wire [MISS_DEPTH-1:0]   start_hit;
wire [MISS_DEPTH-1:0]   resp_hit;
wire [MISS_DEPTH-1:0]   held_alloc;
wire [MISS_DEPTH-1:0]   retry_pick;
wire [MISS_DEPTH-1:0]   result_pick;
wire [MISS_DEPTH-1:0]   result_sent;
wire [2*MISS_DEPTH-1:0] fetch_held;
wire [MISS_DEPTH-1:0]   retry_request;
wire [MISS_DEPTH-1:0]   result_request;
wire [2*MISS_DEPTH-1:0] fetch_request;
wire [MISS_DEPTH-1:0]   entry_send_hit;
wire [MISS_DEPTH-1:0]   entry_send_err;
wire [MISS_DEPTH-1:0]   entry_send_miss;
wire [23:0]             key_table [0:MISS_DEPTH-1];
wire [7:0]              tag_table [0:MISS_DEPTH-1];
wire [21:0]             bucket_a_table [0:MISS_DEPTH-1];
wire [21:0]             bucket_b_table [0:MISS_DEPTH-1];

reg  [5:0]              slow_entry;
reg                     fetch_valid_q;      // picked fetch, waiting for the output register
reg  [5:0]              fetch_entry_q;
reg                     fetch_sel_q;
reg                     fch_valid_q;
reg  [21:0]             fch_bucket_q;
reg  [5:0]              fch_entry_q;
reg                     fch_sel_q;
reg                     fch_toggle_q;       // flips on every load of a fetch
reg                     fch_seen_q;

wire                    alloc_load;
wire                    free_found;
wire [5:0]              free_index;
wire                    retry_found;
wire [5:0]              retry_index;
wire                    result_found;
wire [5:0]              result_index;
wire                    fetch_found;
wire [6:0]              fetch_index;
wire                    fetch_taken;
wire                    fetch_load;
wire                    fch_load;
wire                    fch_next_valid;
reg  [21:0]             fetch_bucket;

genvar index;

// ENTRIES
generate
    for (index = 0; index < MISS_DEPTH; index = index + 1) begin : g_entry
        assign alloc_hit[index] = alloc_take & (alloc_entry == index);
        assign start_hit[index] = start_valid & (start_entry == index);
        assign resp_hit[index] = cmp_valid & (cmp_entry == index);
        assign held_alloc[index] = alloc_ready & (alloc_entry == index);
        assign retry_pick[index] = ~retry_valid & retry_found & (retry_index == index);
        assign result_pick[index] = ~slow_valid & result_found & (result_index == index);
        assign result_sent[index] = slow_take & (slow_entry == index);

        clu_chan_entry u_entry (
            .clk            (clk),
            .rst_n          (rst_n),
            .alloc          (alloc_hit[index]),
            .alloc_key      (alloc_key),
            .alloc_tag      (alloc_tag),
            .start          (start_hit[index]),
            .hash_a         (hash_a),
            .hash_b         (hash_b),
            .resp_here      (resp_hit[index]),
            .resp_sel       (cmp_sel),
            .resp_miss      (cmp_miss),
            .resp_error     (cmp_error),
            .resp_hit       (cmp_hit),
            .fetch_held_a   (fetch_held[2*index]),
            .fetch_held_b   (fetch_held[2*index+1]),
            .retry_pick     (retry_pick[index]),
            .result_pick    (result_pick[index]),
            .result_sent    (result_sent[index]),
            .mv_active      (mv_active),
            .mv_key         (mv_key),
            .host_abort     (host_abort),
            .live           (live[index]),
            .fetch_a        (fetch_request[2*index]),
            .fetch_b        (fetch_request[2*index+1]),
            .retry_request  (retry_request[index]),
            .result_request (result_request[index]),
            .send_hit       (entry_send_hit[index]),
            .send_err       (entry_send_err[index]),
            .send_miss      (entry_send_miss[index]),
            .key            (key_table[index]),
            .tag            (tag_table[index]),
            .bucket_a       (bucket_a_table[index]),
            .bucket_b       (bucket_b_table[index])
        );
    end
endgenerate

assign live_any = |live;
assign send_hit = |entry_send_hit;
assign send_err = |entry_send_err;
assign send_miss = |entry_send_miss;

// FREE LIST
// The held pick is masked, so a new index is ready on the edge that takes it.
clu_chan_pick #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (6)
) u_free_pick (
    .request (~live & ~held_alloc),
    .found   (free_found),
    .index   (free_index)
);

assign alloc_load = ~alloc_ready | alloc_take;

always @(posedge clk) begin
    if (!rst_n) begin
        alloc_ready <= 1'b0;
    end else if (alloc_load) begin
        alloc_ready <= free_found;
    end
end

always @(posedge clk) begin
    if (alloc_load) begin
        alloc_entry <= free_index;
    end
end

// RETRY PICK
clu_chan_pick #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (6)
) u_retry_pick (
    .request (retry_request),
    .found   (retry_found),
    .index   (retry_index)
);

always @(posedge clk) begin
    if (!rst_n) begin
        retry_valid <= 1'b0;
    end else if (retry_take) begin
        retry_valid <= 1'b0;
    end else if (!retry_valid) begin
        retry_valid <= retry_found;
    end
end

always @(posedge clk) begin
    if (!retry_valid) begin
        retry_entry <= retry_index;
    end
end

// ERROR RESULT PICK
clu_chan_pick #(
    .WIDTH      (MISS_DEPTH),
    .INDEX_BITS (6)
) u_result_pick (
    .request (result_request),
    .found   (result_found),
    .index   (result_index)
);

always @(posedge clk) begin
    if (!rst_n) begin
        slow_valid <= 1'b0;
    end else if (slow_take) begin
        slow_valid <= 1'b0;
    end else if (!slow_valid) begin
        slow_valid <= result_found;
    end
end

always @(posedge clk) begin
    if (!slow_valid) begin
        slow_entry <= result_index;
    end
end

// FETCH PICK
// The entry moves from FETCH to HOST while the pick register holds it, and
// the held bucket is masked from the tree, so the tree never feeds the entry
// state directly. The output register flips fch_toggle_q on every load, so
// the pick stage learns one cycle later that its fetch has moved on.
// fch_ready drives only the load enable of the output register.
generate
    for (index = 0; index < 2 * MISS_DEPTH; index = index + 1) begin : g_fetch_held
        assign fetch_held[index] = fetch_valid_q & ({fetch_entry_q, fetch_sel_q} == index);
    end
endgenerate

clu_chan_pick #(
    .WIDTH      (2 * MISS_DEPTH),
    .INDEX_BITS (7)
) u_fetch_pick (
    .request (fetch_request & ~fetch_held),
    .found   (fetch_found),
    .index   (fetch_index)
);

assign fetch_taken = fch_toggle_q ^ fch_seen_q;
assign fetch_load = (~fetch_valid_q | fetch_taken) & ~host_abort;

always @(posedge clk) begin
    if (!rst_n) begin
        fetch_valid_q <= 1'b0;
    end else if (host_abort) begin
        fetch_valid_q <= 1'b0;
    end else if (fetch_load) begin
        fetch_valid_q <= fetch_found;
    end
end

always @(posedge clk) begin
    if (fetch_load) begin
        fetch_entry_q <= fetch_index[6:1];
        fetch_sel_q <= fetch_index[0];
    end
end

// FETCH OUTPUT REGISTER
assign fch_next_valid = fetch_valid_q & ~fetch_taken & ~host_abort;
assign fch_load = fch_ready | ~fch_valid_q;

always @(posedge clk) begin
    if (!rst_n) begin
        fch_valid_q <= 1'b0;
        fch_toggle_q <= 1'b0;
        fch_seen_q <= 1'b0;
    end else begin
        fch_seen_q <= fch_toggle_q;
        if (host_abort) begin
            fch_valid_q <= 1'b0;
        end else if (fch_load) begin
            fch_valid_q <= fch_next_valid;
        end
        if (fch_load & fch_next_valid) begin
            fch_toggle_q <= ~fch_toggle_q;
        end
    end
end

always @(posedge clk) begin
    if (fch_load) begin
        fch_bucket_q <= fetch_bucket;
        fch_entry_q <= fetch_entry_q;
        fch_sel_q <= fetch_sel_q;
    end
end

assign fch_valid = fch_valid_q;
assign fch_bucket = fch_bucket_q;
assign fch_entry = fch_entry_q;
assign fch_sel = fch_sel_q;

// READ PORTS
// AND-OR selects decoded from the full six-bit index.
integer entry;

always @(*) begin
    retry_key = 24'd0;
    for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin
        retry_key = retry_key | (key_table[entry] & {24{retry_entry == entry[5:0]}});
    end
end

always @(*) begin
    read_key = 24'd0;
    read_tag = 8'd0;
    read_bucket = 22'd0;
    for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin
        read_key = read_key | (key_table[entry] & {24{read_entry == entry[5:0]}});
        read_tag = read_tag | (tag_table[entry] & {8{read_entry == entry[5:0]}});
        read_bucket = read_bucket | ((read_sel ? bucket_b_table[entry] : bucket_a_table[entry]) & {22{read_entry == entry[5:0]}});
    end
end

always @(*) begin
    slow_tag = 8'd0;
    for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin
        slow_tag = slow_tag | (tag_table[entry] & {8{slow_entry == entry[5:0]}});
    end
end

always @(*) begin
    fetch_bucket = 22'd0;
    for (entry = 0; entry < MISS_DEPTH; entry = entry + 1) begin
        fetch_bucket = fetch_bucket | ((fetch_sel_q ? bucket_b_table[entry] : bucket_a_table[entry]) & {22{fetch_entry_q == entry[5:0]}});
    end
end

endmodule
