// Channel register access, seed matrices and live-entry count, on the free branch of core_clk.
module clu_chan_config #(
    parameter MISS_DEPTH = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,

    input  wire                  cfg_valid,
    input  wire                  cfg_write,
    input  wire [7:0]            cfg_addr,
    input  wire [21:0]           cfg_wdata,
    output wire                  cfg_ack,
    output wire [31:0]           cfg_rdata,

    input  wire [31:0]           lookups,
    input  wire [31:0]           hits,
    input  wire [31:0]           misses,
    input  wire [31:0]           errors,
    input  wire [MISS_DEPTH-1:0] live,
    input  wire                  gate_open,
    input  wire                  run,

    output wire [527:0]          seed_a,
    output wire [527:0]          seed_b,
    output wire                  busy
);

localparam [7:0] ADDR_LOOKUPS = 8'h40;
localparam [7:0] ADDR_HITS    = 8'h41;
localparam [7:0] ADDR_MISSES  = 8'h42;
localparam [7:0] ADDR_ERRORS  = 8'h43;
localparam [7:0] ADDR_STATUS  = 8'h44;

reg         access_valid_q;
reg         access_write_q;
reg  [7:0]  access_addr_q;
reg  [21:0] access_wdata_q;
reg         ack_q;
reg  [31:0] rdata_q;
reg  [47:0] live_q;
reg  [5:0]  live_count_q;
reg  [31:0] read_value;
reg  [5:0]  live_sum;

wire [47:0] live_padded;
wire [21:0] seed_row_a [0:23];
wire [21:0] seed_row_b [0:23];

genvar row;
integer bit_index;
integer row_index;

// ACCESS REGISTER
always @(posedge clk) begin
    if (!rst_n) begin
        access_valid_q <= 1'b0;
    end else begin
        access_valid_q <= cfg_valid;
    end
end

always @(posedge clk) begin
    access_write_q <= cfg_write;
    access_addr_q <= cfg_addr;
    access_wdata_q <= cfg_wdata;
end

// SEED ROWS
// Each row has its own write-enable clock gate. The gate also opens during
// reset so that the rows clear to zero.
generate
    for (row = 0; row < 24; row = row + 1) begin : g_seed
        wire       write_a;
        wire       write_b;
        wire       clock_a;
        wire       clock_b;
        reg [21:0] row_a_q;
        reg [21:0] row_b_q;

        assign write_a = access_valid_q & access_write_q & (access_addr_q == row);
        assign write_b = access_valid_q & access_write_q & (access_addr_q == 8'h20 + row);

        clu_clk_gate u_gate_a (
            .clk       (clk),
            .enable    (write_a | ~rst_n),
            .test_mode (test_mode),
            .gclk      (clock_a)
        );

        clu_clk_gate u_gate_b (
            .clk       (clk),
            .enable    (write_b | ~rst_n),
            .test_mode (test_mode),
            .gclk      (clock_b)
        );

        always @(posedge clock_a) begin
            row_a_q <= rst_n ? access_wdata_q : 22'd0;
        end

        always @(posedge clock_b) begin
            row_b_q <= rst_n ? access_wdata_q : 22'd0;
        end

        assign seed_row_a[row] = row_a_q;
        assign seed_row_b[row] = row_b_q;
        assign seed_a[22*row +: 22] = row_a_q;
        assign seed_b[22*row +: 22] = row_b_q;
    end
endgenerate

// LIVE ENTRY COUNT
// Registered copy first, then the count, to keep the adder tree in a stage of its own.
generate
    if (MISS_DEPTH < 48) begin : g_live_pad
        assign live_padded = {{(48 - MISS_DEPTH){1'b0}}, live};
    end else begin : g_live_full
        assign live_padded = live;
    end
endgenerate

always @(*) begin
    live_sum = 6'd0;
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
        live_sum = live_sum + {5'd0, live_q[bit_index]};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        live_q <= 48'd0;
        live_count_q <= 6'd0;
    end else begin
        live_q <= live_padded;
        live_count_q <= live_sum;
    end
end

// READ DATA
always @(*) begin
    read_value = 32'd0;
    for (row_index = 0; row_index < 24; row_index = row_index + 1) begin
        if (access_addr_q == row_index[7:0]) begin
            read_value = {10'd0, seed_row_a[row_index]};
        end
        if (access_addr_q == 8'h20 + row_index[7:0]) begin
            read_value = {10'd0, seed_row_b[row_index]};
        end
    end
    if (access_addr_q == ADDR_LOOKUPS) begin
        read_value = lookups;
    end
    if (access_addr_q == ADDR_HITS) begin
        read_value = hits;
    end
    if (access_addr_q == ADDR_MISSES) begin
        read_value = misses;
    end
    if (access_addr_q == ADDR_ERRORS) begin
        read_value = errors;
    end
    if (access_addr_q == ADDR_STATUS) begin
        read_value = {24'd0, run, gate_open, live_count_q};
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        ack_q <= 1'b0;
        rdata_q <= 32'd0;
    end else begin
        ack_q <= access_valid_q;
        rdata_q <= (access_valid_q & ~access_write_q) ? read_value : 32'd0;
    end
end

assign cfg_ack = ack_q;
assign cfg_rdata = rdata_q;
assign busy = access_valid_q | ack_q;

endmodule
