// Asynchronous FIFO with Gray pointers and a clear handshake between its two resets.
module clu_async_fifo #(
    parameter WIDTH     = 32,
    parameter ADDR_BITS = 3,
    parameter GATED     = 1    // storage entries behind write-enable clock gates
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             wr_empty,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire             test_mode     // unread with GATED at 0
    /* verilator lint_on UNUSEDSIGNAL */
);

// Each side runs the clear handshake as a two-bit Gray cycle {stop, done}:
// RUN 00 -> STOP 10 -> DONE 11 -> LEAVE 01 -> RUN 00.
// A side holds done through LEAVE until the other side has left STOP too, so
// every flag edge is seen by the other side and a stale stop never restarts it.

localparam DEPTH = 1 << ADDR_BITS;
localparam [ADDR_BITS:0] FULL_MASK = 3 << (ADDR_BITS - 1);

wire [DEPTH*WIDTH-1:0] entries;

// WRITE SIDE
reg  [ADDR_BITS:0] wr_bin_q;
reg  [ADDR_BITS:0] wr_gray_q;
reg                wr_stop_q;
reg                wr_done_q;
reg                wr_cleared_q;
reg                wr_ready_q;
reg                wr_stop_next;
reg                wr_done_next;
wire [ADDR_BITS:0] rd_gray_sync;   // read pointer seen in wr_clk
wire               rd_stop_sync;
wire               rd_done_sync;
wire               wr_fire;
wire               wr_clear;
wire [ADDR_BITS:0] wr_bin_next;
wire [ADDR_BITS:0] wr_gray_next;
wire               wr_full_next;

assign wr_fire = wr_valid & wr_ready;
assign wr_clear = wr_stop_q & ~wr_done_q & rd_stop_sync;
assign wr_bin_next = wr_bin_q + {{ADDR_BITS{1'b0}}, wr_fire};
assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
assign wr_full_next = (wr_gray_next == (rd_gray_sync ^ FULL_MASK));

// write clear handshake
always @(*) begin
    wr_stop_next = wr_stop_q;
    wr_done_next = wr_done_q;
    if (!wr_rst_n) begin
        wr_stop_next = wr_stop_q | ~wr_done_q;
        wr_done_next = 1'b0;
    end else begin
        case ({wr_stop_q, wr_done_q})
            2'b00: wr_stop_next = rd_stop_sync;
            2'b10: wr_done_next = wr_cleared_q;
            2'b11: wr_stop_next = ~rd_done_sync;
            default: wr_done_next = rd_stop_sync & rd_done_sync;
        endcase
    end
end

always @(posedge wr_clk) begin
    wr_stop_q <= wr_stop_next;
    wr_done_q <= wr_done_next;
    wr_cleared_q <= wr_rst_n & wr_clear;
    wr_ready_q <= wr_rst_n & ~wr_stop_next & ~wr_full_next;
end

// write pointer and storage
// The pointer has no reset of its own. It is cleared only once the read side
// has stopped, so that side never sees it move while it can still read.
always @(posedge wr_clk) begin
    if (wr_clear) begin
        wr_bin_q <= {(ADDR_BITS + 1){1'b0}};
        wr_gray_q <= {(ADDR_BITS + 1){1'b0}};
    end else if (wr_fire) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_gray_next;
    end
end

// The entry is written without the reset term, so a reset asserted right at
// the edge can never leave a half-written entry behind an advanced pointer.
// Each entry's clock runs only on its own write, so an idle FIFO holds still.
genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage_entry
        wire             write;
        reg  [WIDTH-1:0] data_q;

        assign write = wr_valid & wr_ready_q & (wr_bin_q[ADDR_BITS-1:0] == entry);
        assign entries[entry*WIDTH +: WIDTH] = data_q;

        if (GATED) begin : gated
            wire entry_clk;

            clu_clk_gate u_gate (
                .clk       (wr_clk),
                .enable    (write),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= wr_data;
            end
        end else begin : plain
            always @(posedge wr_clk) begin
                if (write) begin
                    data_q <= wr_data;
                end
            end
        end
    end
endgenerate

assign wr_ready = wr_ready_q & wr_rst_n;
assign wr_empty = (wr_gray_q == rd_gray_sync);

// READ SIDE
reg  [ADDR_BITS:0] rd_bin_q;
reg  [ADDR_BITS:0] rd_gray_q;
reg                rd_stop_q;
reg                rd_done_q;
reg                rd_cleared_q;
reg                rd_valid_q;
reg                rd_stop_next;
reg                rd_done_next;
wire [ADDR_BITS:0] wr_gray_sync;   // write pointer seen in rd_clk
wire               wr_stop_sync;
wire               wr_done_sync;
wire               rd_fire;
wire               rd_clear;
wire [ADDR_BITS:0] rd_bin_next;
wire [ADDR_BITS:0] rd_gray_next;

assign rd_fire = rd_valid & rd_ready;
assign rd_clear = rd_stop_q & ~rd_done_q & wr_stop_sync;
assign rd_bin_next = rd_bin_q + {{ADDR_BITS{1'b0}}, rd_fire};
assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

// read clear handshake
always @(*) begin
    rd_stop_next = rd_stop_q;
    rd_done_next = rd_done_q;
    if (!rd_rst_n) begin
        rd_stop_next = rd_stop_q | ~rd_done_q;
        rd_done_next = 1'b0;
    end else begin
        case ({rd_stop_q, rd_done_q})
            2'b00: rd_stop_next = wr_stop_sync;
            2'b10: rd_done_next = rd_cleared_q;
            2'b11: rd_stop_next = ~wr_done_sync;
            default: rd_done_next = wr_stop_sync & wr_done_sync;
        endcase
    end
end

always @(posedge rd_clk) begin
    rd_stop_q <= rd_stop_next;
    rd_done_q <= rd_done_next;
    rd_cleared_q <= rd_rst_n & rd_clear;
    rd_valid_q <= rd_rst_n & ~rd_stop_next & (rd_gray_next != wr_gray_sync);
end

// read pointer
always @(posedge rd_clk) begin
    if (rd_clear) begin
        rd_bin_q <= {(ADDR_BITS + 1){1'b0}};
        rd_gray_q <= {(ADDR_BITS + 1){1'b0}};
    end else if (rd_fire) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_gray_next;
    end
end

assign rd_valid = rd_valid_q & rd_rst_n;
assign rd_data = entries[rd_bin_q[ADDR_BITS-1:0]*WIDTH +: WIDTH];

// CROSSINGS
genvar bit_index;
generate
    for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : g_pointer_sync
        clu_sync u_rd_gray_sync (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray_q[bit_index]),
            .q     (rd_gray_sync[bit_index])
        );
        clu_sync u_wr_gray_sync (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray_q[bit_index]),
            .q     (wr_gray_sync[bit_index])
        );
    end
endgenerate

clu_sync u_rd_stop_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_stop_q),
    .q     (rd_stop_sync)
);

clu_sync u_rd_done_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_done_q),
    .q     (rd_done_sync)
);

clu_sync u_wr_stop_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_stop_q),
    .q     (wr_stop_sync)
);

clu_sync u_wr_done_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_done_q),
    .q     (wr_done_sync)
);

endmodule
