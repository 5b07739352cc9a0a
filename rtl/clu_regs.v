// AHB-Lite register slave, with its front end in fab_clk and the register file in core_clk.
module clu_regs (
    input  wire          fab_clk,
    input  wire          fab_rst_n,        // synchronized fab reset
    input  wire          core_rst_fab_n,   // core reset seen in fab_clk

    input  wire          ahb_hsel,
    input  wire [15:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,

    input  wire          core_clk,         // free branch
    input  wire          core_rst_n,       // synchronized core reset
    input  wire          fab_in_reset,     // fab reset seen in core_clk

    output wire          run,
    output wire [5:0]    force_on,
    output wire [15:0]   idle_limit,
    output wire [47:4]   base_addr,

    input  wire          init_done,
    input  wire          host_quiet,
    input  wire          cleanup,
    input  wire [5:0]    gate_open,
    input  wire          ins_busy,

    output wire [3:0]    cfg_valid,
    output wire          cfg_write,
    output wire [7:0]    cfg_addr,
    output wire [31:0]   cfg_wdata,
    input  wire [3:0]    cfg_ack,
    input  wire [127:0]  cfg_rdata
);

localparam [1:0] FAB_IDLE  = 2'd0;
localparam [1:0] FAB_DATA  = 2'd1;
localparam [1:0] FAB_WAIT  = 2'd2;
localparam [1:0] FAB_ERROR = 2'd3;

localparam [1:0] CORE_IDLE = 2'd0;
localparam [1:0] CORE_EXEC = 2'd1;
localparam [1:0] CORE_CFG  = 2'd2;

localparam [31:0] ID_VALUE = 32'h434C_5501;

localparam [1:0] HTRANS_NONSEQ = 2'b10;
localparam [1:0] HTRANS_SEQ    = 2'b11;

// HANDSHAKE RESETS
// The request and acknowledge toggles take both resets, so that neither side
// leaves reset while the other still holds a toggle from before it.
wire handshake_fab_rst_n;
wire handshake_core_rst_n;

assign handshake_fab_rst_n = fab_rst_n & core_rst_fab_n;
assign handshake_core_rst_n = core_rst_n & ~fab_in_reset;

// AHB FRONT END (fab_clk)
reg  [1:0]  fab_state_q;
reg         hreadyout_q;
reg         hresp_q;
reg  [31:0] hrdata_q;
reg  [15:2] addr_q;       // held for the core side until the acknowledge
reg         write_q;
reg  [31:0] wdata_q;
reg         req_q;
reg  [31:0] rdata_q;      // core_clk, held for the fab side until the next request
wire        ack_sync;
wire        select;
wire        refused;

assign select = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
assign refused = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~core_rst_fab_n;

// A core reset during the wait ends the access with ERROR, so the bus never hangs
// on an acknowledge that the reset has cleared.
always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
        fab_state_q <= FAB_IDLE;
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
    end else begin
        case (fab_state_q)
            FAB_DATA: begin
                if (!core_rst_fab_n) begin
                    hresp_q <= 1'b1;
                    fab_state_q <= FAB_ERROR;
                end else begin
                    fab_state_q <= FAB_WAIT;
                end
            end

            FAB_WAIT: begin
                if (!core_rst_fab_n) begin
                    hresp_q <= 1'b1;
                    fab_state_q <= FAB_ERROR;
                end else if (ack_sync == req_q) begin
                    hreadyout_q <= 1'b1;
                    fab_state_q <= FAB_IDLE;
                end
            end

            FAB_ERROR: begin
                hreadyout_q <= 1'b1;
                fab_state_q <= FAB_IDLE;
            end

            default: begin
                if (select) begin
                    hreadyout_q <= 1'b0;
                    hresp_q <= refused;
                    fab_state_q <= refused ? FAB_ERROR : FAB_DATA;
                end else begin
                    hresp_q <= 1'b0;
                end
            end
        endcase
    end
end

always @(posedge fab_clk) begin
    if (fab_state_q == FAB_IDLE && select) begin
        addr_q <= ahb_haddr[15:2];
        write_q <= ahb_hwrite;
    end
    if (fab_state_q == FAB_DATA)
        wdata_q <= ahb_hwdata;
    if (fab_state_q == FAB_WAIT && ack_sync == req_q)
        hrdata_q <= rdata_q;
end

always @(posedge fab_clk) begin
    if (!handshake_fab_rst_n)
        req_q <= 1'b0;
    else if (fab_state_q == FAB_DATA)
        req_q <= ~req_q;
end

assign ahb_hreadyout = hreadyout_q;
assign ahb_hresp = hresp_q;
assign ahb_hrdata = hrdata_q;

// REQUEST AND ACKNOWLEDGE CROSSING
reg  ack_q;
wire req_sync;

clu_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (handshake_core_rst_n),
    .d     (req_q),
    .q     (req_sync)
);

clu_sync u_ack_sync (
    .clk   (fab_clk),
    .rst_n (handshake_fab_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
);

// CORE ACCESS (core_clk)
reg  [1:0]  core_state_q;
reg         seen_q;
reg  [15:2] access_addr_q;
reg         access_write_q;
reg  [31:0] access_wdata_q;
reg  [3:0]  cfg_valid_q;
reg         cfg_write_q;
reg  [7:0]  cfg_addr_q;
reg  [1:0]  cfg_channel_q;    // channel whose ack ends the access

reg         lookup_en_q;
reg  [5:0]  force_on_q;
reg  [15:0] idle_limit_q;
reg  [31:4] base_low_q;
reg  [15:0] base_high_q;
reg         run_q;

// The fab registers are stable from the request toggle to the acknowledge, so they
// are copied once the toggle has been synchronized.
always @(posedge core_clk) begin
    if (core_state_q == CORE_IDLE && req_sync != seen_q) begin
        access_addr_q <= addr_q;
        access_write_q <= write_q;
        access_wdata_q <= wdata_q;
    end
end

// address decode
wire [2:0]  local_index;
wire [4:0]  row;
wire [2:0]  counter_index;
wire [1:0]  channel;
wire        local_space;
wire        seed_a;
wire        seed_b;
wire        channel_read;
wire        cfg_access;
reg  [31:0] local_rdata;

assign local_index = access_addr_q[4:2];
assign row = access_addr_q[6:2];
assign counter_index = access_addr_q[4:2];
assign channel = access_addr_q[6:5];
assign local_space = (access_addr_q[15:5] == 11'd0);
assign seed_a = (access_addr_q[15:7] == 9'd2) & (row < 5'd24);
assign seed_b = (access_addr_q[15:7] == 9'd3) & (row < 5'd24);
assign channel_read = (access_addr_q[15:7] == 9'd4) & (counter_index <= 3'd4) & ~access_write_q;
assign cfg_access = seed_a | seed_b | channel_read;

always @(*) begin
    case (local_index)
        3'd0: local_rdata = ID_VALUE;
        3'd1: local_rdata = {25'd0, force_on_q, lookup_en_q};
        3'd2: local_rdata = {21'd0, ins_busy, gate_open, cleanup, run_q, host_quiet, init_done};
        3'd3: local_rdata = {16'd0, idle_limit_q};
        3'd4: local_rdata = {base_low_q, 4'd0};
        3'd5: local_rdata = {16'd0, base_high_q};
        default: local_rdata = 32'd0;
    endcase
end

wire [31:0] channel_rdata;

assign channel_rdata = cfg_rdata[32*cfg_channel_q +: 32];

// access sequence
always @(posedge core_clk) begin
    if (!handshake_core_rst_n) begin
        core_state_q <= CORE_IDLE;
        seen_q <= 1'b0;
        ack_q <= 1'b0;
        cfg_valid_q <= 4'd0;
    end else begin
        cfg_valid_q <= 4'd0;
        case (core_state_q)
            CORE_IDLE: begin
                if (req_sync != seen_q) begin
                    seen_q <= req_sync;
                    core_state_q <= CORE_EXEC;
                end
            end

            CORE_EXEC: begin
                if (cfg_access) begin
                    if (channel_read)
                        cfg_valid_q <= 4'd1 << channel;
                    else if (access_write_q)
                        cfg_valid_q <= 4'b1111;
                    else
                        cfg_valid_q <= 4'b0001;
                    core_state_q <= CORE_CFG;
                end else begin
                    ack_q <= ~ack_q;
                    core_state_q <= CORE_IDLE;
                end
            end

            default: begin
                if (cfg_ack[cfg_channel_q]) begin
                    ack_q <= ~ack_q;
                    core_state_q <= CORE_IDLE;
                end
            end
        endcase
    end
end

// Seed writes go to every channel and end on channel 0's ack.
always @(posedge core_clk) begin
    if (core_state_q == CORE_EXEC) begin
        cfg_write_q <= access_write_q & ~channel_read;
        cfg_channel_q <= channel_read ? channel : 2'd0;
        if (seed_a)
            cfg_addr_q <= {3'b000, row};
        else if (seed_b)
            cfg_addr_q <= {3'b001, row};
        else
            cfg_addr_q <= {5'b01000, counter_index};
    end
end

always @(posedge core_clk) begin
    if (core_state_q == CORE_EXEC && !cfg_access)
        rdata_q <= access_write_q ? 32'd0 : (local_space ? local_rdata : 32'd0);
    else if (core_state_q == CORE_CFG && cfg_ack[cfg_channel_q])
        rdata_q <= channel_rdata;
end

// REGISTER FILE
wire local_write;

assign local_write = (core_state_q == CORE_EXEC) & access_write_q & local_space;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        lookup_en_q <= 1'b0;
        force_on_q <= 6'd0;
        idle_limit_q <= 16'd16;
        base_low_q <= 28'd0;
        base_high_q <= 16'd0;
    end else if (local_write) begin
        case (local_index)
            3'd1: begin
                lookup_en_q <= access_wdata_q[0];
                force_on_q <= access_wdata_q[6:1];
            end
            3'd3: idle_limit_q <= access_wdata_q[15:0];
            3'd4: base_low_q <= access_wdata_q[31:4];
            3'd5: base_high_q <= access_wdata_q[15:0];
            default: ;
        endcase
    end
end

always @(posedge core_clk) begin
    if (!core_rst_n)
        run_q <= 1'b0;
    else
        run_q <= lookup_en_q & init_done & host_quiet & ~cleanup;
end

assign run = run_q;
assign force_on = force_on_q;
assign idle_limit = idle_limit_q;
assign base_addr = {base_high_q, base_low_q};

assign cfg_valid = cfg_valid_q;
assign cfg_write = cfg_write_q;
assign cfg_addr = cfg_addr_q;
assign cfg_wdata = access_wdata_q;

endmodule
