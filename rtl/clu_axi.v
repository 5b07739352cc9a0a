// AXI4 host master with the fetch arbiter and its clock-crossing FIFOs.
module clu_axi (
    input  wire         core_clk,
    input  wire         core_rst_n,        // synchronized core reset
    input  wire         fab_clk,
    input  wire         fab_rst_n,         // synchronized fab reset
    input  wire         core_rst_pin_n,    // raw core reset pin, seen here in fab_clk
    input  wire         fab_rst_pin_n,     // raw fab reset pin, seen here in core_clk
    input  wire         test_mode,

    input  wire [3:0]   fch_valid,
    output wire [3:0]   fch_ready,
    input  wire [87:0]  fch_bucket,
    input  wire [23:0]  fch_entry,
    input  wire [3:0]   fch_sel,
    input  wire [47:4]  base_addr,

    input  wire         wr_valid,
    output wire         wr_ready,
    input  wire [21:0]  wr_bucket,
    input  wire [1:0]   wr_slot,
    input  wire [31:0]  wr_value,
    input  wire [7:0]   wr_tag,
    output wire         wb_valid,
    output wire         wb_err,

    output wire         hb_valid,
    input  wire         hb_ready,
    output wire [9:0]   hb_id,
    output wire [127:0] hb_data,
    output wire         hb_err,

    output wire         host_quiet,
    output wire         fab_in_reset,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [9:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [9:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [9:0]   axi_awid,
    output wire [47:0]  axi_awaddr,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire [15:0]  axi_wstrb,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   axi_bid,           // one write outstanding, so the ID is not checked
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   axi_bresp
);

localparam AR_WIDTH = 54;    // {arid, address[47:4]}
localparam W_WIDTH  = 86;    // {tag, address[47:4], slot, value}
localparam R_WIDTH  = 139;   // {rid, error, data}

// RESETS SEEN ACROSS
// A reset synchronizer asserts asynchronously, so each is registered once more
// before it is used as a level in the other domain.
wire fab_rst_core_n;
wire core_rst_fab_n;
reg  fab_in_reset_q;
reg  core_in_reset_q;

clu_reset_sync u_fab_rst_core (
    .clk       (core_clk),
    .rst_in_n  (fab_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_core_n)
);

clu_reset_sync u_core_rst_fab (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_fab_n)
);

always @(posedge core_clk) begin
    fab_in_reset_q <= ~fab_rst_core_n;
end

always @(posedge fab_clk) begin
    core_in_reset_q <= ~core_rst_fab_n;
end

assign fab_in_reset = fab_in_reset_q;

// FIFO CONNECTIONS
wire                  ar_push_ready;
wire                  ar_pop_valid;
wire                  ar_pop_ready;
wire [AR_WIDTH-1:0]   ar_pop_data;
wire                  w_push_ready;
wire                  w_pop_valid;
wire                  w_pop_ready;
wire [W_WIDTH-1:0]    w_pop_data;
wire                  r_push_valid;
wire                  r_push_ready;
wire                  r_pop_valid;
wire                  r_pop_ready;
wire [R_WIDTH-1:0]    r_pop_data;
wire                  b_push_valid;
wire                  b_push_ready;
wire                  b_pop_valid;
wire                  b_pop_data;
wire                  quiet_sync;
reg                   fab_quiet_q;
reg                   r_in_valid_q;
reg  [R_WIDTH-1:0]    r_in_q;
reg                   b_in_valid_q;
reg                   b_in_err_q;

// CORE: HOST STATE
assign host_quiet = quiet_sync & ~fab_in_reset_q;

// CORE: FETCH ARBITER
// Grants are made one cycle ahead from registers, assuming that every grant
// is taken, so the two-entry queue never overflows.
reg  [3:0]  fch_ready_q;
reg  [1:0]  fetch_last_q;
reg  [30:0] fetch_slot [0:1];    // {channel, entry, sel, bucket}
reg         fetch_wr_index_q;
reg         fetch_rd_index_q;
reg  [1:0]  fetch_count_q;
reg  [30:0] fetch_take_data;
reg  [3:0]  fetch_grant;
reg  [1:0]  fetch_grant_channel;
wire        fetch_push;
wire        fetch_pop;
wire [1:0]  fetch_count_worst;
wire        fetch_room;
wire [30:0] fetch_head;
wire [43:0] fetch_address;

assign fetch_push = |(fch_valid & fch_ready_q);
assign fetch_pop = (fetch_count_q != 2'd0) & ar_push_ready;
assign fetch_count_worst = fetch_count_q + {1'b0, |fch_ready_q} - {1'b0, fetch_pop};
assign fetch_room = (fetch_count_worst <= 2'd1) & host_quiet;

// round robin from the channel after the last grant
always @(*) begin
    fetch_grant = 4'b0000;
    fetch_grant_channel = fetch_last_q;
    for (integer step = 4; step >= 1; step = step - 1) begin
        if (fch_valid[fetch_last_q + step[1:0]] & ~fch_ready_q[fetch_last_q + step[1:0]]) begin
            fetch_grant = 4'b0000;
            fetch_grant[fetch_last_q + step[1:0]] = 1'b1;
            fetch_grant_channel = fetch_last_q + step[1:0];
        end
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        fch_ready_q <= 4'b0000;
        fetch_last_q <= 2'd0;
    end else begin
        fch_ready_q <= fetch_room ? fetch_grant : 4'b0000;
        if (fetch_room & (|fetch_grant)) begin
            fetch_last_q <= fetch_grant_channel;
        end
    end
end

assign fch_ready = fch_ready_q;

// fetch queue
always @(*) begin
    fetch_take_data = 31'd0;
    for (integer channel = 0; channel < 4; channel = channel + 1) begin
        fetch_take_data = fetch_take_data | ({31{fch_ready_q[channel]}} &
            {channel[1:0], fch_entry[6*channel +: 6], fch_sel[channel], fch_bucket[22*channel +: 22]});
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n | fab_in_reset_q) begin
        fetch_wr_index_q <= 1'b0;
        fetch_rd_index_q <= 1'b0;
        fetch_count_q <= 2'd0;
    end else begin
        if (fetch_push) begin
            fetch_wr_index_q <= ~fetch_wr_index_q;
        end
        if (fetch_pop) begin
            fetch_rd_index_q <= ~fetch_rd_index_q;
        end
        fetch_count_q <= fetch_count_q + {1'b0, fetch_push} - {1'b0, fetch_pop};
    end
end

always @(posedge core_clk) begin
    if (fetch_push) begin
        fetch_slot[fetch_wr_index_q] <= fetch_take_data;
    end
end

assign fetch_head = fetch_slot[fetch_rd_index_q];
assign fetch_address = base_addr + {22'd0, fetch_head[21:0]};

// CORE: INSERT WRITE
reg         write_valid_q;
reg  [7:0]  write_tag_q;
reg  [21:0] write_bucket_q;
reg  [1:0]  write_slot_q;
reg  [31:0] write_value_q;
wire [43:0] write_address;

assign wr_ready = ~write_valid_q & host_quiet;

always @(posedge core_clk) begin
    if (!core_rst_n | fab_in_reset_q) begin
        write_valid_q <= 1'b0;
    end else if (wr_valid & wr_ready) begin
        write_valid_q <= 1'b1;
    end else if (w_push_ready) begin
        write_valid_q <= 1'b0;
    end
end

always @(posedge core_clk) begin
    if (wr_valid & wr_ready) begin
        write_tag_q <= wr_tag;
        write_bucket_q <= wr_bucket;
        write_slot_q <= wr_slot;
        write_value_q <= wr_value;
    end
end

assign write_address = base_addr + {22'd0, write_bucket_q};

// CORE: HOST BEAT
// Output register with a skid entry, so hb_ready never reaches the FIFO pointers.
reg                hb_valid_q;
reg  [R_WIDTH-1:0] hb_q;
reg                hb_skid_valid_q;
reg  [R_WIDTH-1:0] hb_skid_q;
wire               hb_free;
wire               r_pop;

assign r_pop_ready = ~hb_skid_valid_q & ~fab_in_reset_q;
assign r_pop = r_pop_valid & r_pop_ready;
assign hb_free = ~hb_valid_q | hb_ready;

always @(posedge core_clk) begin
    if (!core_rst_n | fab_in_reset_q) begin
        hb_valid_q <= 1'b0;
        hb_skid_valid_q <= 1'b0;
    end else if (hb_free) begin
        hb_valid_q <= hb_skid_valid_q | r_pop;
        hb_skid_valid_q <= 1'b0;
    end else if (r_pop) begin
        hb_skid_valid_q <= 1'b1;
    end
end

// Both registers load only with a beat, each on its own gated clock.
wire hb_load;
wire hb_skid_load;
wire hb_clk;
wire hb_skid_clk;

assign hb_load = hb_free & (hb_skid_valid_q | r_pop);
assign hb_skid_load = ~hb_free & r_pop;

clu_clk_gate u_hb_gate (
    .clk       (core_clk),
    .enable    (hb_load),
    .test_mode (test_mode),
    .gclk      (hb_clk)
);

clu_clk_gate u_hb_skid_gate (
    .clk       (core_clk),
    .enable    (hb_skid_load),
    .test_mode (test_mode),
    .gclk      (hb_skid_clk)
);

always @(posedge hb_clk) begin
    hb_q <= hb_skid_valid_q ? hb_skid_q : r_pop_data;
end

always @(posedge hb_skid_clk) begin
    hb_skid_q <= r_pop_data;
end

// Beats still held when the fab reset arrives are dropped. Their lookups end
// with the cleanup error instead.
assign hb_valid = hb_valid_q & ~fab_in_reset_q;
assign hb_id = hb_q[138:129];
assign hb_err = hb_q[128];
assign hb_data = hb_q[127:0];

// CORE: WRITE RESPONSE
reg wb_valid_q;
reg wb_err_q;

always @(posedge core_clk) begin
    if (!core_rst_n | fab_in_reset_q) begin
        wb_valid_q <= 1'b0;
    end else begin
        wb_valid_q <= b_pop_valid;
    end
end

always @(posedge core_clk) begin
    wb_err_q <= b_pop_data;
end

assign wb_valid = wb_valid_q & ~fab_in_reset_q;
assign wb_err = wb_err_q;

// CROSSINGS
// Eight entries cover the pointer round trip of about seven fab cycles, so
// addresses and beats can cross every cycle. One write is in flight at a time.
/* verilator lint_off PINCONNECTEMPTY */
clu_async_fifo #(.WIDTH(AR_WIDTH), .ADDR_BITS(3)) u_ar_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (fetch_count_q != 2'd0),
    .wr_ready (ar_push_ready),
    .wr_data  ({1'b0, fetch_head[30:22], fetch_address}),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_rst_n),
    .rd_valid (ar_pop_valid),
    .rd_ready (ar_pop_ready),
    .rd_data  (ar_pop_data),
    .wr_empty  (),
    .test_mode (test_mode)
);

clu_async_fifo #(.WIDTH(W_WIDTH), .ADDR_BITS(1)) u_w_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (write_valid_q),
    .wr_ready (w_push_ready),
    .wr_data  ({write_tag_q, write_address, write_slot_q, write_value_q}),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_rst_n),
    .rd_valid (w_pop_valid),
    .rd_ready (w_pop_ready),
    .rd_data  (w_pop_data),
    .wr_empty  (),
    .test_mode (test_mode)
);

clu_async_fifo #(.WIDTH(R_WIDTH), .ADDR_BITS(3)) u_r_fifo (
    .wr_clk   (fab_clk),
    .wr_rst_n (fab_rst_n),
    .wr_valid (r_push_valid),
    .wr_ready (r_push_ready),
    .wr_data  (r_in_q),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (r_pop_valid),
    .rd_ready (r_pop_ready),
    .rd_data  (r_pop_data),
    .wr_empty  (),
    .test_mode (test_mode)
);

clu_async_fifo #(.WIDTH(1), .ADDR_BITS(1), .GATED(0)) u_b_fifo (
    .wr_clk   (fab_clk),
    .wr_rst_n (fab_rst_n),
    .wr_valid (b_push_valid),
    .wr_ready (b_push_ready),
    .wr_data  (b_in_err_q),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (b_pop_valid),
    .rd_ready (1'b1),
    .rd_data  (b_pop_data),
    .wr_empty  (),
    .test_mode (test_mode)
);

/* verilator lint_on PINCONNECTEMPTY */

clu_sync u_quiet_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fab_quiet_q),
    .q     (quiet_sync)
);

// FAB: DRAIN AFTER CORE RESET
// Every read and write handed to the host is counted until its beat or
// response has been taken. After a core reset those beats are dropped, and
// nothing new leaves the FIFOs until both counts are back to zero, so no ID
// of the reset core is reused while an old beat can still arrive.
reg        draining_q;
reg  [9:0] read_count_q;
reg  [3:0] write_count_q;
wire       read_issue;
wire       read_retire;
wire       write_issue;
wire       write_retire;

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        draining_q <= 1'b0;
        fab_quiet_q <= 1'b0;
    end else begin
        draining_q <= core_in_reset_q | (draining_q & ((read_count_q != 10'd0) | (write_count_q != 4'd0)));
        fab_quiet_q <= ~draining_q & ~core_in_reset_q;
    end
end

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        read_count_q <= 10'd0;
        write_count_q <= 4'd0;
    end else begin
        read_count_q <= read_count_q + {9'd0, read_issue} - {9'd0, read_retire};
        write_count_q <= write_count_q + {3'd0, write_issue} - {3'd0, write_retire};
    end
end

// FAB: READ ADDRESS
// Output register with a skid entry, so arready only steers these registers.
reg                 ar_valid_q;
reg  [AR_WIDTH-1:0] ar_q;
reg                 ar_skid_valid_q;
reg  [AR_WIDTH-1:0] ar_skid_q;
wire                ar_free;

assign ar_pop_ready = ~ar_skid_valid_q & ~draining_q;
assign read_issue = ar_pop_valid & ar_pop_ready;
assign ar_free = ~ar_valid_q | axi_arready;

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        ar_valid_q <= 1'b0;
        ar_skid_valid_q <= 1'b0;
    end else if (ar_free) begin
        ar_valid_q <= ar_skid_valid_q | read_issue;
        ar_skid_valid_q <= 1'b0;
    end else if (read_issue) begin
        ar_skid_valid_q <= 1'b1;
    end
end

// Both registers load only with an address, each on its own gated clock.
wire ar_load;
wire ar_skid_load;
wire ar_clk;
wire ar_skid_clk;

assign ar_load = ar_free & (ar_skid_valid_q | read_issue);
assign ar_skid_load = ~ar_free & read_issue;

clu_clk_gate u_ar_gate (
    .clk       (fab_clk),
    .enable    (ar_load),
    .test_mode (test_mode),
    .gclk      (ar_clk)
);

clu_clk_gate u_ar_skid_gate (
    .clk       (fab_clk),
    .enable    (ar_skid_load),
    .test_mode (test_mode),
    .gclk      (ar_skid_clk)
);

always @(posedge ar_clk) begin
    ar_q <= ar_skid_valid_q ? ar_skid_q : ar_pop_data;
end

always @(posedge ar_skid_clk) begin
    ar_skid_q <= ar_pop_data;
end

assign axi_arvalid = ar_valid_q;
assign axi_arid = ar_q[53:44];
assign axi_araddr = {ar_q[43:0], 4'b0000};

// FAB: WRITE ADDRESS AND DATA
reg         aw_valid_q;
reg         w_valid_q;
reg  [9:0]  aw_id_q;
reg  [43:0] aw_address_q;
reg  [31:0] w_value_q;
reg  [15:0] w_strobe_q;

assign w_pop_ready = ~aw_valid_q & ~w_valid_q & ~draining_q;
assign write_issue = w_pop_valid & w_pop_ready;

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        aw_valid_q <= 1'b0;
        w_valid_q <= 1'b0;
    end else if (write_issue) begin
        aw_valid_q <= 1'b1;
        w_valid_q <= 1'b1;
    end else begin
        if (axi_awready) begin
            aw_valid_q <= 1'b0;
        end
        if (axi_wready) begin
            w_valid_q <= 1'b0;
        end
    end
end

always @(posedge fab_clk) begin
    if (write_issue) begin
        aw_id_q <= {2'b10, w_pop_data[85:78]};
        aw_address_q <= w_pop_data[77:34];
        w_value_q <= w_pop_data[31:0];
        w_strobe_q <= 16'h000f << {w_pop_data[33:32], 2'b00};
    end
end

assign axi_awvalid = aw_valid_q;
assign axi_awid = aw_id_q;
assign axi_awaddr = {aw_address_q, 4'b0000};
assign axi_wvalid = w_valid_q;
assign axi_wdata = {4{w_value_q}};
assign axi_wstrb = w_strobe_q;

// FAB: READ DATA
// Every beat is taken into the input register. While draining it leaves by
// being dropped instead of pushed.
assign read_retire = r_in_valid_q & (r_push_ready | draining_q);
assign r_push_valid = r_in_valid_q & ~draining_q;
assign axi_rready = ~r_in_valid_q | r_push_ready | draining_q;

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        r_in_valid_q <= 1'b0;
    end else begin
        r_in_valid_q <= (axi_rvalid & axi_rready) | (r_in_valid_q & ~read_retire);
    end
end

wire r_in_clk;

clu_clk_gate u_r_in_gate (
    .clk       (fab_clk),
    .enable    (axi_rvalid & axi_rready),
    .test_mode (test_mode),
    .gclk      (r_in_clk)
);

always @(posedge r_in_clk) begin
    r_in_q <= {axi_rid, axi_rresp != 2'b00, axi_rdata};
end

// FAB: WRITE RESPONSE
assign write_retire = b_in_valid_q & (b_push_ready | draining_q);
assign b_push_valid = b_in_valid_q & ~draining_q;
assign axi_bready = ~b_in_valid_q | b_push_ready | draining_q;

always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        b_in_valid_q <= 1'b0;
    end else begin
        b_in_valid_q <= (axi_bvalid & axi_bready) | (b_in_valid_q & ~write_retire);
    end
end

always @(posedge fab_clk) begin
    if (axi_bvalid & axi_bready) begin
        b_in_err_q <= axi_bresp != 2'b00;
    end
end

endmodule
