// Bank array: allocator, request and response crossbars, channel slice registers and the four banks.
module clu_xbar (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           gate_open,       // the coming clk edge passes the bank-array gate

    input  wire [3:0]     ch_valid,
    input  wire [87:0]    ch_bucket,
    input  wire [23:0]    ch_entry,
    input  wire [3:0]     ch_sel,
    output wire [3:0]     ch_grant,

    output reg  [3:0]     rsp_valid,
    output reg  [7:0]     rsp_status,
    output reg  [23:0]    rsp_entry,
    output reg  [3:0]     rsp_sel,
    output reg  [511:0]   rsp_data,

    input  wire           hb_valid,
    output wire           hb_ready,
    input  wire [9:0]     hb_id,
    input  wire [127:0]   hb_data,
    input  wire           hb_err,

    input  wire           inv_valid,
    output wire           inv_ready,
    input  wire [21:0]    inv_bucket,
    output wire           inv_done,

    input  wire [1:0]     pw_valid,
    input  wire [21:0]    pw_bucket0,
    input  wire [21:0]    pw_bucket1,
    input  wire           fill_block,
    input  wire           fill_flush,

    output wire           init_done,
    output wire           array_busy
);

    // BANK OUTPUTS
    wire [3:0]   bank_beat_match;
    wire [31:0]  bank_beat_set;
    wire [47:0]  bank_beat_tag;
    wire [3:0]   bank_rsp_valid;
    wire [35:0]  bank_rsp_id;
    wire [7:0]   bank_rsp_status;
    wire [511:0] bank_rsp_data;
    wire [3:0]   bank_inv_done;
    wire [3:0]   bank_init_done;
    wire [3:0]   bank_busy;

    // ALLOCATOR STATE
    reg          ready;                    // every bank has cleared its tags
    reg  [3:0]   rmw_last;                 // read-modify-write granted last cycle
    reg  [3:0]   rmw_write;                // its write takes this cycle's slot
    reg  [7:0]   rr_first;                 // round-robin start channel, 2 bits per bank

    // HOST BEAT HOLDING REGISTER
    reg          hold_valid;
    reg  [8:0]   hold_id;
    reg          hold_err;
    reg          hold_install;
    reg  [1:0]   hold_bank;
    reg  [7:0]   hold_set;
    reg  [11:0]  hold_tag;
    reg  [127:0] hold_data;

    // BEAT SPACING PER BANK
    reg  [3:0]   host_last;                // host beat granted one cycle ago
    reg  [3:0]   host_before;              // two cycles ago
    reg  [3:0]   install_age1;
    reg  [3:0]   install_age2;
    reg  [3:0]   install_age3;             // install granted three cycles ago

    // ALLOCATOR REGISTERS, ONE PER BANK
    reg  [3:0]   alloc_lookup;
    reg  [3:0]   alloc_host;
    reg  [3:0]   alloc_install;
    reg  [3:0]   alloc_invalidate;
    reg  [3:0]   alloc_err;
    reg  [31:0]  alloc_set;
    reg  [47:0]  alloc_tag;
    reg  [35:0]  alloc_id;

    // GRANT ORDER: HOST BEAT, INVALIDATE, LOOKUPS
    wire open = ready & gate_open;

    // A bank keeps the beat in its write data register until the response has left, and for an install until
    // the write, so a second beat may follow only three cycles later, or four after an install.
    wire [3:0] host_blocked = rmw_write | host_last | host_before | install_age3;

    wire host_grant = open & hold_valid & !host_blocked[hold_bank] & !(hold_install & rmw_last[hold_bank]);

    wire [3:0] host_take = host_grant ? (4'b0001 << hold_bank) : 4'b0000;

    // the beat also holds its channel's response slot
    wire [3:0] slot_taken = host_grant ? (4'b0001 << hold_id[8:7]) : 4'b0000;

    wire [3:0] inv_take = (open & inv_valid) ?
                          ((4'b0001 << inv_bucket[1:0]) & ~rmw_write & ~rmw_last & ~host_take) :
                          4'b0000;

    wire [3:0] bank_free = open ? (~rmw_write & ~host_take & ~inv_take) : 4'b0000;

    assign inv_ready = |inv_take;

    // LOOKUP ROUND ROBIN PER BANK
    reg [3:0] want [0:3];
    reg [3:0] pick [0:3];
    reg [3:0] grant [0:3];
    reg [3:0] above;

    integer b;
    integer c;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (c = 0; c < 4; c = c + 1)
                want[b][c] = ch_valid[c] & !slot_taken[c] & (ch_bucket[22*c +: 2] == b[1:0]);
            above = want[b] & (4'b1111 << rr_first[2*b +: 2]);
            if (|above)
                pick[b] = above & ~(above - 4'b0001);
            else
                pick[b] = want[b] & ~(want[b] - 4'b0001);
            grant[b] = bank_free[b] ? pick[b] : 4'b0000;
        end
    end

    assign ch_grant = grant[0] | grant[1] | grant[2] | grant[3];

    always @(posedge clk) begin
        if (!rst_n) begin
            rr_first <= 8'b0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (grant[b][0])
                    rr_first[2*b +: 2] <= 2'd1;
                if (grant[b][1])
                    rr_first[2*b +: 2] <= 2'd2;
                if (grant[b][2])
                    rr_first[2*b +: 2] <= 2'd3;
                if (grant[b][3])
                    rr_first[2*b +: 2] <= 2'd0;
            end
        end
    end

    // READ-MODIFY-WRITE SPACING
    // An RMW writes in the slot two cycles after its grant, and another RMW may not read in between.
    wire [3:0] rmw_take = (host_take & {4{hold_install}}) | inv_take;

    always @(posedge clk) begin
        if (!rst_n) begin
            rmw_last <= 4'b0;
            rmw_write <= 4'b0;
            host_last <= 4'b0;
            host_before <= 4'b0;
            install_age1 <= 4'b0;
            install_age2 <= 4'b0;
            install_age3 <= 4'b0;
            ready <= 1'b0;
        end else begin
            rmw_last <= rmw_take;
            rmw_write <= rmw_last;
            host_last <= host_take;
            host_before <= host_last;
            install_age1 <= host_take & {4{hold_install}};
            install_age2 <= install_age1;
            install_age3 <= install_age2;
            ready <= &bank_init_done;
        end
    end

    assign init_done = ready;

    // HOST BEAT INTAKE
    // The fill tables are searched on arrival so that the grant sees a registered target bank.
    wire       beat_found = !hb_id[9] & (|bank_beat_match);
    reg  [1:0] found_bank;
    reg  [7:0] found_set;
    reg  [11:0] found_tag;

    always @(*) begin
        found_bank = 2'd0;
        found_set = 8'b0;
        found_tag = 12'b0;
        for (b = 0; b < 4; b = b + 1) begin
            if (bank_beat_match[b]) begin
                found_bank = b[1:0];
                found_set = bank_beat_set[8*b +: 8];
                found_tag = bank_beat_tag[12*b +: 12];
            end
        end
    end

    assign hb_ready = open & (!hold_valid | host_grant);

    wire hold_load = hb_valid & hb_ready;

    always @(posedge clk) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else if (hold_load)
            hold_valid <= 1'b1;
        else if (host_grant)
            hold_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (hold_load) begin
            hold_id <= hb_id[8:0];
            hold_err <= hb_err;
            hold_install <= beat_found & !hb_err;
            hold_bank <= beat_found ? found_bank : hb_id[8:7];
            hold_set <= found_set;
            hold_tag <= found_tag;
            hold_data <= hb_data;
        end
    end

    // REQUEST CROSSBAR INTO THE ALLOCATOR REGISTERS
    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_lookup <= 4'b0;
            alloc_host <= 4'b0;
            alloc_install <= 4'b0;
            alloc_invalidate <= 4'b0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                alloc_lookup[b] <= |grant[b];
                alloc_host[b] <= host_take[b];
                alloc_install[b] <= host_take[b] & hold_install;
                alloc_invalidate[b] <= inv_take[b];
            end
        end
    end

    reg [7:0]  lookup_set [0:3];
    reg [11:0] lookup_tag [0:3];
    reg [8:0]  lookup_id [0:3];

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            lookup_set[b] = 8'b0;
            lookup_tag[b] = 12'b0;
            lookup_id[b] = 9'b0;
            for (c = 0; c < 4; c = c + 1) begin
                lookup_set[b] = lookup_set[b] | ({8{pick[b][c]}} & ch_bucket[22*c+2 +: 8]);
                lookup_tag[b] = lookup_tag[b] | ({12{pick[b][c]}} & ch_bucket[22*c+10 +: 12]);
                lookup_id[b] = lookup_id[b] | ({9{pick[b][c]}} & {c[1:0], ch_entry[6*c +: 6], ch_sel[c]});
            end
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            alloc_err[b] <= hold_err;
            if (host_take[b]) begin
                alloc_set[8*b +: 8] <= hold_set;
                alloc_tag[12*b +: 12] <= hold_tag;
                alloc_id[9*b +: 9] <= hold_id;
            end else if (inv_take[b]) begin
                alloc_set[8*b +: 8] <= inv_bucket[9:2];
                alloc_tag[12*b +: 12] <= inv_bucket[21:10];
                alloc_id[9*b +: 9] <= 9'b0;
            end else begin
                alloc_set[8*b +: 8] <= lookup_set[b];
                alloc_tag[12*b +: 12] <= lookup_tag[b];
                alloc_id[9*b +: 9] <= lookup_id[b];
            end
        end
    end

    // BANKS
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : bank
            clu_bank #(
                .BANK (g[1:0])
            ) u_bank (
                .clk            (clk),
                .rst_n          (rst_n),
                .req_lookup     (alloc_lookup[g]),
                .req_host       (alloc_host[g]),
                .req_install    (alloc_install[g]),
                .req_invalidate (alloc_invalidate[g]),
                .req_err        (alloc_err[g]),
                .req_set        (alloc_set[8*g +: 8]),
                .req_tag        (alloc_tag[12*g +: 12]),
                .req_id         (alloc_id[9*g +: 9]),
                .beat_load      (host_take[g]),
                .beat_data      (hold_data),
                .beat_id        (hb_id[8:0]),
                .beat_match     (bank_beat_match[g]),
                .beat_set       (bank_beat_set[8*g +: 8]),
                .beat_tag       (bank_beat_tag[12*g +: 12]),
                .pw_valid       (pw_valid),
                .pw_bucket0     (pw_bucket0),
                .pw_bucket1     (pw_bucket1),
                .fill_block     (fill_block),
                .fill_flush     (fill_flush),
                .rsp_valid      (bank_rsp_valid[g]),
                .rsp_id         (bank_rsp_id[9*g +: 9]),
                .rsp_status     (bank_rsp_status[2*g +: 2]),
                .rsp_data       (bank_rsp_data[128*g +: 128]),
                .inv_done       (bank_inv_done[g]),
                .init_done      (bank_init_done[g]),
                .busy           (bank_busy[g])
            );
        end
    endgenerate

    assign inv_done = |bank_inv_done;

    // RESPONSE CROSSBAR INTO THE SLICE REGISTERS
    // Grants never give one channel two responses in a cycle, so the banks are simply OR-ed.
    reg [3:0]   to_channel [0:3];
    reg [1:0]   slice_status [0:3];
    reg [5:0]   slice_entry [0:3];
    reg [3:0]   slice_sel;
    reg [127:0] slice_data [0:3];

    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            slice_status[c] = 2'b0;
            slice_entry[c] = 6'b0;
            slice_sel[c] = 1'b0;
            slice_data[c] = 128'b0;
            for (b = 0; b < 4; b = b + 1) begin
                to_channel[c][b] = bank_rsp_valid[b] & (bank_rsp_id[9*b+7 +: 2] == c[1:0]);
                slice_status[c] = slice_status[c] | ({2{to_channel[c][b]}} & bank_rsp_status[2*b +: 2]);
                slice_entry[c] = slice_entry[c] | ({6{to_channel[c][b]}} & bank_rsp_id[9*b+1 +: 6]);
                slice_sel[c] = slice_sel[c] | (to_channel[c][b] & bank_rsp_id[9*b]);
                slice_data[c] = slice_data[c] | ({128{to_channel[c][b]}} & bank_rsp_data[128*b +: 128]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 4'b0;
        end else begin
            for (c = 0; c < 4; c = c + 1)
                rsp_valid[c] <= |to_channel[c];
        end
    end

    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            rsp_status[2*c +: 2] <= slice_status[c];
            rsp_entry[6*c +: 6] <= slice_entry[c];
            rsp_sel[c] <= slice_sel[c];
            rsp_data[128*c +: 128] <= slice_data[c];
        end
    end

    assign array_busy = hold_valid | (|alloc_lookup) | (|alloc_host) | (|alloc_invalidate) |
                        (|rmw_last) | (|rmw_write) | (|host_last) | (|host_before) | (|install_age1) |
                        (|install_age2) | (|install_age3) | (|rsp_valid) | (|bank_busy);

endmodule
