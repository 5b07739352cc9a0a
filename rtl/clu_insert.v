// Insert engine that runs table commands one at a time and sequences the fab-reset cleanup.
module clu_insert (
    input  wire         clk,              // free branch of core_clk
    input  wire         rst_n,            // synchronized core reset
    input  wire         test_mode,
    input  wire         gate_force,
    input  wire [15:0]  idle_limit,
    output wire         gate_open,

    input  wire         ins_cmd_valid,
    output wire         ins_cmd_ready,
    input  wire [1:0]   ins_cmd_op,
    input  wire [23:0]  ins_cmd_key,
    input  wire [23:0]  ins_cmd_src,
    input  wire [23:0]  ins_cmd_dst,
    input  wire [7:0]   ins_cmd_tag,
    output wire         ins_done_valid,
    output wire [7:0]   ins_done_tag,
    output wire         ins_done_err,

    output wire         wr_valid,
    input  wire         wr_ready,
    output wire [21:0]  wr_bucket,
    output wire [1:0]   wr_slot,
    output wire [31:0]  wr_value,
    output wire [7:0]   wr_tag,
    input  wire         wb_valid,
    input  wire         wb_err,

    output wire         inv_valid,
    output wire [21:0]  inv_bucket,
    input  wire         inv_ready,
    input  wire         inv_done,

    output wire [1:0]   pw_valid,
    output wire [21:0]  pw_bucket0,
    output wire [21:0]  pw_bucket1,

    output wire         mv_active,
    output wire [23:0]  mv_key,

    input  wire         fab_in_reset,
    output wire         fill_block,
    output wire         fill_flush,
    output wire         host_abort,
    output wire         cleanup,
    output wire         busy
);

localparam [1:0] OP_DELETE   = 2'd1;
localparam [1:0] OP_MOVE     = 2'd2;
localparam [1:0] OP_RESERVED = 2'd3;

localparam [2:0] ENGINE_IDLE     = 3'd0;
localparam [2:0] ENGINE_PEND     = 3'd1;   // bucket entered, write in the next cycle
localparam [2:0] ENGINE_WRITE    = 3'd2;
localparam [2:0] ENGINE_RESPONSE = 3'd3;
localparam [2:0] ENGINE_INVAL    = 3'd4;
localparam [2:0] ENGINE_INV_WAIT = 3'd5;

localparam [1:0] CLEAN_IDLE  = 2'd0;
localparam [1:0] CLEAN_DRAIN = 2'd1;
localparam [1:0] CLEAN_ABORT = 2'd2;
localparam [1:0] CLEAN_TAIL  = 2'd3;

// ENGINE CLOCK GATE
wire gate_enable;
wire gclk;

clu_idle u_idle (
    .clk         (clk),
    .rst_n       (rst_n),
    .busy        (busy),
    .force_on    (gate_force),
    .test_mode   (test_mode),
    .idle_limit  (idle_limit),
    .gate_enable (gate_enable)
);

clu_clk_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (gclk)
);

assign gate_open = gate_enable;

// COMMAND REGISTER (free branch)
// The command stays here until the engine reports it done, so no gated edge can lose it.
// Take E(n) as gate_enable in cycle n. The gate passes edge n+1 only if E(n) is 1.
// ins_cmd_ready in cycle n is ready_q & E(n), and ready_q was loaded at edge n from E(n-1),
// so a transfer at edge n+1 needs the gate to have passed edge n and to pass edge n+1.
// When E falls at edge c, ready is low in cycle c and nothing is taken at edge c+1.
// When E rises at edge o, ready_q is still low in cycle o, the gate passes edge o+1, and
// the first transfer can complete at edge o+2. ins_cmd_valid and a full register both
// count as busy, so a waiting command opens the gate two edges later.
reg         cmd_full_q;
reg         ready_q;
reg  [1:0]  cmd_op_q;
reg  [23:0] cmd_key_q;
reg  [23:0] cmd_src_q;
reg  [23:0] cmd_dst_q;
reg  [7:0]  cmd_tag_q;
reg         done_seen_q;      // last done_toggle_q taken by the free branch
reg         done_valid_q;
reg         done_err_q;
reg  [7:0]  done_tag_q;

reg  [1:0]  clean_state_q;
reg  [1:0]  clean_state_next;
reg  [4:0]  tail_count_q;
reg         fill_flush_q;

reg  [2:0]  state_q;          // engine, on gclk
reg         clearing_q;       // writing the source slot
reg         err_q;
reg         mv_active_q;
reg         inv_valid_q;
reg  [21:0] inv_bucket_q;
reg  [1:0]  pw_valid_q;
reg         done_toggle_q;

wire        accept;
wire        finished;
wire        full_next;
wire        cleaning;

assign ins_cmd_ready = ready_q & gate_enable;
assign accept = ins_cmd_valid & ins_cmd_ready;
assign finished = done_toggle_q ^ done_seen_q;
assign full_next = accept | (cmd_full_q & ~finished);
assign cleaning = (clean_state_q != CLEAN_IDLE);

always @(posedge clk) begin
    if (!rst_n) begin
        cmd_full_q <= 1'b0;
        ready_q <= 1'b0;
        done_seen_q <= 1'b0;
        done_valid_q <= 1'b0;
        done_err_q <= 1'b0;
    end else begin
        cmd_full_q <= full_next;
        ready_q <= ~full_next & (clean_state_next == CLEAN_IDLE) & gate_enable;
        done_seen_q <= done_toggle_q;
        done_valid_q <= finished;
        if (finished)
            done_err_q <= err_q;
    end
end

always @(posedge clk) begin
    if (accept) begin
        cmd_op_q <= ins_cmd_op;
        cmd_key_q <= ins_cmd_key;
        cmd_src_q <= ins_cmd_src;
        cmd_dst_q <= ins_cmd_dst;
        cmd_tag_q <= ins_cmd_tag;
    end
    if (finished)
        done_tag_q <= cmd_tag_q;
end

assign ins_done_valid = done_valid_q;
assign ins_done_err = done_err_q;
assign ins_done_tag = done_tag_q;

// SLOT WRITES OF THE COMMAND
// INSERT writes dst, DELETE clears src, MOVE writes dst and then clears src.
// Pending-table entry 0 holds dst and entry 1 src, so the table is read straight
// from the command register.
wire [23:0] write_handle;
wire        last_write;

assign write_handle = clearing_q ? cmd_src_q : cmd_dst_q;
assign last_write = clearing_q | (cmd_op_q != OP_MOVE);

assign wr_valid = (state_q == ENGINE_WRITE);
assign wr_bucket = write_handle[23:2];
assign wr_slot = write_handle[1:0];
assign wr_value = clearing_q ? 32'd0 : {1'b1, 7'd0, cmd_key_q};
assign wr_tag = cmd_tag_q;

assign inv_valid = inv_valid_q;
assign inv_bucket = inv_bucket_q;

assign pw_valid = pw_valid_q;
assign pw_bucket0 = cmd_dst_q[23:2];
assign pw_bucket1 = cmd_src_q[23:2];

assign mv_active = mv_active_q;
assign mv_key = cmd_key_q;

// ENGINE (gated branch)
// The invalidate request leaves from registers, because inv_valid and the bank bits of
// inv_bucket reach the allocator's grant in the same cycle.
always @(posedge gclk) begin
    if (state_q != ENGINE_INVAL)
        inv_bucket_q <= write_handle[23:2];
end

// A write abandoned by the cleanup still invalidates its bucket, because the host may
// have taken it before the fab reset.
wire start;

assign start = cmd_full_q & ~finished & (state_q == ENGINE_IDLE);

always @(posedge gclk) begin
    if (!rst_n) begin
        state_q <= ENGINE_IDLE;
        clearing_q <= 1'b0;
        err_q <= 1'b0;
        mv_active_q <= 1'b0;
        inv_valid_q <= 1'b0;
        pw_valid_q <= 2'b00;
        done_toggle_q <= 1'b0;
    end else begin
        case (state_q)
            ENGINE_IDLE: begin
                if (start) begin
                    clearing_q <= (cmd_op_q == OP_DELETE);
                    if (cmd_op_q == OP_RESERVED || cleaning) begin
                        err_q <= 1'b1;
                        done_toggle_q <= ~done_toggle_q;
                    end else begin
                        err_q <= 1'b0;
                        mv_active_q <= (cmd_op_q == OP_MOVE);
                        pw_valid_q <= (cmd_op_q == OP_DELETE) ? 2'b10 : 2'b01;
                        state_q <= ENGINE_PEND;
                    end
                end
            end

            ENGINE_PEND: begin
                if (cleaning) begin
                    err_q <= 1'b1;
                    state_q <= ENGINE_INVAL;
                    inv_valid_q <= 1'b1;
                end else begin
                    state_q <= ENGINE_WRITE;
                end
            end

            ENGINE_WRITE: begin
                if (cleaning) begin
                    err_q <= 1'b1;
                    state_q <= ENGINE_INVAL;
                    inv_valid_q <= 1'b1;
                end else if (wr_ready) begin
                    state_q <= ENGINE_RESPONSE;
                end
            end

            ENGINE_RESPONSE: begin
                if (wb_valid) begin
                    err_q <= wb_err | cleaning;
                    state_q <= ENGINE_INVAL;
                    inv_valid_q <= 1'b1;
                end else if (cleaning) begin
                    err_q <= 1'b1;
                    state_q <= ENGINE_INVAL;
                    inv_valid_q <= 1'b1;
                end
            end

            ENGINE_INVAL: begin
                if (inv_ready) begin
                    inv_valid_q <= 1'b0;
                    state_q <= ENGINE_INV_WAIT;
                end
            end

            ENGINE_INV_WAIT: begin
                if (inv_done) begin
                    if (err_q || cleaning || last_write) begin
                        err_q <= err_q | cleaning;
                        mv_active_q <= 1'b0;
                        pw_valid_q <= 2'b00;
                        done_toggle_q <= ~done_toggle_q;
                        state_q <= ENGINE_IDLE;
                    end else begin
                        clearing_q <= 1'b1;
                        pw_valid_q <= 2'b10;
                        state_q <= ENGINE_PEND;
                    end
                end
            end

            default: begin
                state_q <= ENGINE_IDLE;
            end
        endcase
    end
end

// FAB-RESET CLEANUP (free branch)
// Fill entries are flushed and blocked at once. host_abort waits until the engine has
// invalidated its pending bucket, so a lookup ended with an error and then repeated can
// no longer hit a stale copy. The tail holds both for 32 cycles after the fab reset
// ends, long enough to empty the bank pipeline and the slice registers.
always @(*) begin
    clean_state_next = clean_state_q;
    case (clean_state_q)
        CLEAN_IDLE: begin
            if (fab_in_reset)
                clean_state_next = CLEAN_DRAIN;
        end
        CLEAN_DRAIN: begin
            if (pw_valid_q == 2'b00)
                clean_state_next = CLEAN_ABORT;
        end
        CLEAN_ABORT: begin
            if (!fab_in_reset)
                clean_state_next = CLEAN_TAIL;
        end
        default: begin
            if (fab_in_reset)
                clean_state_next = CLEAN_ABORT;
            else if (tail_count_q == 5'd31)
                clean_state_next = CLEAN_IDLE;
        end
    endcase
end

always @(posedge clk) begin
    if (!rst_n) begin
        clean_state_q <= CLEAN_IDLE;
        tail_count_q <= 5'd0;
        fill_flush_q <= 1'b0;
    end else begin
        clean_state_q <= clean_state_next;
        fill_flush_q <= (clean_state_q == CLEAN_IDLE) & fab_in_reset;
        if (clean_state_q != CLEAN_TAIL)
            tail_count_q <= 5'd0;
        else
            tail_count_q <= tail_count_q + 5'd1;
    end
end

assign fill_block = cleaning;
assign fill_flush = fill_flush_q;
assign host_abort = (clean_state_q == CLEAN_ABORT) | (clean_state_q == CLEAN_TAIL);
assign cleanup = cleaning;

// BUSY FOR BOTH GATES
assign busy = ins_cmd_valid | cmd_full_q | finished | done_valid_q | cleaning |
              (state_q != ENGINE_IDLE);

endmodule
