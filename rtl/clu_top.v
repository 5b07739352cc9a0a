// Top of the connection context locator, with the four channel partitions and the shared units.
module clu_top (
    input  wire          core_clk,
    input  wire          fab_clk,
    input  wire          port_clk0,
    input  wire          port_clk1,
    input  wire          port_clk2,
    input  wire          port_clk3,
    input  wire          core_rst_n,
    input  wire          fab_rst_n,
    input  wire          port_rst_n0,
    input  wire          port_rst_n1,
    input  wire          port_rst_n2,
    input  wire          port_rst_n3,

    input  wire          req0_valid,
    output wire          req0_ready,
    input  wire [23:0]   req0_id,
    input  wire [7:0]    req0_tag,
    input  wire          req1_valid,
    output wire          req1_ready,
    input  wire [23:0]   req1_id,
    input  wire [7:0]    req1_tag,
    input  wire          req2_valid,
    output wire          req2_ready,
    input  wire [23:0]   req2_id,
    input  wire [7:0]    req2_tag,
    input  wire          req3_valid,
    output wire          req3_ready,
    input  wire [23:0]   req3_id,
    input  wire [7:0]    req3_tag,

    output wire          res0_valid,
    output wire          res0_hit,
    output wire          res0_err,
    output wire [23:0]   res0_handle,
    output wire [7:0]    res0_tag,
    output wire          res1_valid,
    output wire          res1_hit,
    output wire          res1_err,
    output wire [23:0]   res1_handle,
    output wire [7:0]    res1_tag,
    output wire          res2_valid,
    output wire          res2_hit,
    output wire          res2_err,
    output wire [23:0]   res2_handle,
    output wire [7:0]    res2_tag,
    output wire          res3_valid,
    output wire          res3_hit,
    output wire          res3_err,
    output wire [23:0]   res3_handle,
    output wire [7:0]    res3_tag,

    input  wire          ins_cmd_valid,
    output wire          ins_cmd_ready,
    input  wire [1:0]    ins_cmd_op,
    input  wire [23:0]   ins_cmd_key,
    input  wire [23:0]   ins_cmd_src,
    input  wire [23:0]   ins_cmd_dst,
    input  wire [7:0]    ins_cmd_tag,
    output wire          ins_done_valid,
    output wire [7:0]    ins_done_tag,
    output wire          ins_done_err,

    output wire          axi_arvalid,
    input  wire          axi_arready,
    output wire [9:0]    axi_arid,
    output wire [47:0]   axi_araddr,
    input  wire          axi_rvalid,
    output wire          axi_rready,
    input  wire [9:0]    axi_rid,
    input  wire [127:0]  axi_rdata,
    input  wire [1:0]    axi_rresp,
    output wire          axi_awvalid,
    input  wire          axi_awready,
    output wire [9:0]    axi_awid,
    output wire [47:0]   axi_awaddr,
    output wire          axi_wvalid,
    input  wire          axi_wready,
    output wire [127:0]  axi_wdata,
    output wire [15:0]   axi_wstrb,
    input  wire          axi_bvalid,
    output wire          axi_bready,
    input  wire [9:0]    axi_bid,
    input  wire [1:0]    axi_bresp,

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

    input  wire          scan_en,
    input  wire          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]   scan_in,          // 19:16 are the top's own chains, stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0]   scan_out
);

// RESET SYNCHRONIZERS (free branch)
// The channels synchronize core_rst_n and their port reset themselves.
wire core_reset_n;
wire fab_reset_n;
wire core_reset_fab_n;     // core reset seen in fab_clk

clu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
);

clu_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_n)
);

clu_reset_sync u_core_reset_fab (
    .clk       (fab_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_fab_n)
);

// SHARED CONTROL
wire          run;
wire [5:0]    force_on;
wire [15:0]   idle_limit;
wire [47:4]   base_addr;
wire          mv_active;
wire [23:0]   mv_key;
wire          host_abort;
wire          fill_block;
wire          fill_flush;
wire          cleanup;
wire          ins_busy;
wire          ins_gate_open;
wire          fab_in_reset;
wire          host_quiet;

wire [3:0]    cfg_valid;
wire          cfg_write;
wire [7:0]    cfg_addr;
wire [31:0]   cfg_wdata;
wire [3:0]    cfg_ack;
wire [127:0]  cfg_rdata;

// CHANNEL BUSES, channel c on slice c
wire [3:0]    bkq_valid;
wire [87:0]   bkq_bucket;
wire [23:0]   bkq_entry;
wire [3:0]    bkq_sel;
wire [3:0]    bkq_grant;
wire [3:0]    bkr_valid;
wire [7:0]    bkr_status;
wire [23:0]   bkr_entry;
wire [3:0]    bkr_sel;
wire [511:0]  bkr_data;
wire [3:0]    fch_valid;
wire [3:0]    fch_ready;
wire [87:0]   fch_bucket;
wire [23:0]   fch_entry;
wire [3:0]    fch_sel;
wire [3:0]    chan_busy;
wire [3:0]    chan_gate_open;

// CHANNEL PARTITIONS
clu_channel u_chan0 (
    .port_clk   (port_clk0),
    .port_rst_n (port_rst_n0),
    .req_valid  (req0_valid),
    .req_ready  (req0_ready),
    .req_id     (req0_id),
    .req_tag    (req0_tag),
    .res_valid  (res0_valid),
    .res_hit    (res0_hit),
    .res_err    (res0_err),
    .res_handle (res0_handle),
    .res_tag    (res0_tag),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bkq_valid  (bkq_valid[0]),
    .bkq_bucket (bkq_bucket[21:0]),
    .bkq_entry  (bkq_entry[5:0]),
    .bkq_sel    (bkq_sel[0]),
    .bkq_grant  (bkq_grant[0]),
    .bkr_valid  (bkr_valid[0]),
    .bkr_status (bkr_status[1:0]),
    .bkr_entry  (bkr_entry[5:0]),
    .bkr_sel    (bkr_sel[0]),
    .bkr_data   (bkr_data[127:0]),
    .fch_valid  (fch_valid[0]),
    .fch_ready  (fch_ready[0]),
    .fch_bucket (fch_bucket[21:0]),
    .fch_entry  (fch_entry[5:0]),
    .fch_sel    (fch_sel[0]),
    .mv_active  (mv_active),
    .mv_key     (mv_key),
    .run_enable (run),
    .host_abort (host_abort),
    .gate_force (force_on[0]),
    .idle_limit (idle_limit),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[31:0]),
    .busy       (chan_busy[0]),
    .gate_open  (chan_gate_open[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
);

clu_channel u_chan1 (
    .port_clk   (port_clk1),
    .port_rst_n (port_rst_n1),
    .req_valid  (req1_valid),
    .req_ready  (req1_ready),
    .req_id     (req1_id),
    .req_tag    (req1_tag),
    .res_valid  (res1_valid),
    .res_hit    (res1_hit),
    .res_err    (res1_err),
    .res_handle (res1_handle),
    .res_tag    (res1_tag),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bkq_valid  (bkq_valid[1]),
    .bkq_bucket (bkq_bucket[43:22]),
    .bkq_entry  (bkq_entry[11:6]),
    .bkq_sel    (bkq_sel[1]),
    .bkq_grant  (bkq_grant[1]),
    .bkr_valid  (bkr_valid[1]),
    .bkr_status (bkr_status[3:2]),
    .bkr_entry  (bkr_entry[11:6]),
    .bkr_sel    (bkr_sel[1]),
    .bkr_data   (bkr_data[255:128]),
    .fch_valid  (fch_valid[1]),
    .fch_ready  (fch_ready[1]),
    .fch_bucket (fch_bucket[43:22]),
    .fch_entry  (fch_entry[11:6]),
    .fch_sel    (fch_sel[1]),
    .mv_active  (mv_active),
    .mv_key     (mv_key),
    .run_enable (run),
    .host_abort (host_abort),
    .gate_force (force_on[1]),
    .idle_limit (idle_limit),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[63:32]),
    .busy       (chan_busy[1]),
    .gate_open  (chan_gate_open[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
);

clu_channel u_chan2 (
    .port_clk   (port_clk2),
    .port_rst_n (port_rst_n2),
    .req_valid  (req2_valid),
    .req_ready  (req2_ready),
    .req_id     (req2_id),
    .req_tag    (req2_tag),
    .res_valid  (res2_valid),
    .res_hit    (res2_hit),
    .res_err    (res2_err),
    .res_handle (res2_handle),
    .res_tag    (res2_tag),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bkq_valid  (bkq_valid[2]),
    .bkq_bucket (bkq_bucket[65:44]),
    .bkq_entry  (bkq_entry[17:12]),
    .bkq_sel    (bkq_sel[2]),
    .bkq_grant  (bkq_grant[2]),
    .bkr_valid  (bkr_valid[2]),
    .bkr_status (bkr_status[5:4]),
    .bkr_entry  (bkr_entry[17:12]),
    .bkr_sel    (bkr_sel[2]),
    .bkr_data   (bkr_data[383:256]),
    .fch_valid  (fch_valid[2]),
    .fch_ready  (fch_ready[2]),
    .fch_bucket (fch_bucket[65:44]),
    .fch_entry  (fch_entry[17:12]),
    .fch_sel    (fch_sel[2]),
    .mv_active  (mv_active),
    .mv_key     (mv_key),
    .run_enable (run),
    .host_abort (host_abort),
    .gate_force (force_on[2]),
    .idle_limit (idle_limit),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[95:64]),
    .busy       (chan_busy[2]),
    .gate_open  (chan_gate_open[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
);

clu_channel u_chan3 (
    .port_clk   (port_clk3),
    .port_rst_n (port_rst_n3),
    .req_valid  (req3_valid),
    .req_ready  (req3_ready),
    .req_id     (req3_id),
    .req_tag    (req3_tag),
    .res_valid  (res3_valid),
    .res_hit    (res3_hit),
    .res_err    (res3_err),
    .res_handle (res3_handle),
    .res_tag    (res3_tag),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .bkq_valid  (bkq_valid[3]),
    .bkq_bucket (bkq_bucket[87:66]),
    .bkq_entry  (bkq_entry[23:18]),
    .bkq_sel    (bkq_sel[3]),
    .bkq_grant  (bkq_grant[3]),
    .bkr_valid  (bkr_valid[3]),
    .bkr_status (bkr_status[7:6]),
    .bkr_entry  (bkr_entry[23:18]),
    .bkr_sel    (bkr_sel[3]),
    .bkr_data   (bkr_data[511:384]),
    .fch_valid  (fch_valid[3]),
    .fch_ready  (fch_ready[3]),
    .fch_bucket (fch_bucket[87:66]),
    .fch_entry  (fch_entry[23:18]),
    .fch_sel    (fch_sel[3]),
    .mv_active  (mv_active),
    .mv_key     (mv_key),
    .run_enable (run),
    .host_abort (host_abort),
    .gate_force (force_on[3]),
    .idle_limit (idle_limit),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[127:96]),
    .busy       (chan_busy[3]),
    .gate_open  (chan_gate_open[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
);

// The top's own chains are stitched by the flow.
assign scan_out[19:16] = 4'b0000;

// BANK-ARRAY CLOCK GATE
wire          hb_valid;
wire          hb_ready;
wire [9:0]    hb_id;
wire [127:0]  hb_data;
wire          hb_err;
wire          inv_valid;
wire          inv_ready;
wire [21:0]   inv_bucket;
wire          inv_done;
wire [1:0]    pw_valid;
wire [21:0]   pw_bucket0;
wire [21:0]   pw_bucket1;
wire          init_done;
wire          array_busy;
wire          array_work;
wire          array_gate_enable;
wire          array_clk;

assign array_work = (|chan_busy) | hb_valid | array_busy | ins_busy | cleanup;

clu_idle u_array_idle (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .busy        (array_work),
    .force_on    (force_on[4]),
    .test_mode   (test_mode),
    .idle_limit  (idle_limit),
    .gate_enable (array_gate_enable)
);

clu_clk_gate u_array_gate (
    .clk       (core_clk),
    .enable    (array_gate_enable),
    .test_mode (test_mode),
    .gclk      (array_clk)
);

// BANK ARRAY
clu_xbar u_xbar (
    .clk        (array_clk),
    .rst_n      (core_reset_n),
    .gate_open  (array_gate_enable),
    .ch_valid   (bkq_valid),
    .ch_bucket  (bkq_bucket),
    .ch_entry   (bkq_entry),
    .ch_sel     (bkq_sel),
    .ch_grant   (bkq_grant),
    .rsp_valid  (bkr_valid),
    .rsp_status (bkr_status),
    .rsp_entry  (bkr_entry),
    .rsp_sel    (bkr_sel),
    .rsp_data   (bkr_data),
    .hb_valid   (hb_valid),
    .hb_ready   (hb_ready),
    .hb_id      (hb_id),
    .hb_data    (hb_data),
    .hb_err     (hb_err),
    .inv_valid  (inv_valid),
    .inv_ready  (inv_ready),
    .inv_bucket (inv_bucket),
    .inv_done   (inv_done),
    .pw_valid   (pw_valid),
    .pw_bucket0 (pw_bucket0),
    .pw_bucket1 (pw_bucket1),
    .fill_block (fill_block),
    .fill_flush (fill_flush),
    .init_done  (init_done),
    .array_busy (array_busy)
);

// HOST MASTER
wire          wr_valid;
wire          wr_ready;
wire [21:0]   wr_bucket;
wire [1:0]    wr_slot;
wire [31:0]   wr_value;
wire [7:0]    wr_tag;
wire          wb_valid;
wire          wb_err;

clu_axi u_axi (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .core_rst_pin_n (core_rst_n),
    .fab_rst_pin_n  (fab_rst_n),
    .test_mode      (test_mode),
    .fch_valid      (fch_valid),
    .fch_ready      (fch_ready),
    .fch_bucket     (fch_bucket),
    .fch_entry      (fch_entry),
    .fch_sel        (fch_sel),
    .base_addr      (base_addr),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_bucket      (wr_bucket),
    .wr_slot        (wr_slot),
    .wr_value       (wr_value),
    .wr_tag         (wr_tag),
    .wb_valid       (wb_valid),
    .wb_err         (wb_err),
    .hb_valid       (hb_valid),
    .hb_ready       (hb_ready),
    .hb_id          (hb_id),
    .hb_data        (hb_data),
    .hb_err         (hb_err),
    .host_quiet     (host_quiet),
    .fab_in_reset   (fab_in_reset),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp)
);

// INSERT ENGINE
clu_insert u_insert (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .gate_force     (force_on[5]),
    .idle_limit     (idle_limit),
    .gate_open      (ins_gate_open),
    .ins_cmd_valid  (ins_cmd_valid),
    .ins_cmd_ready  (ins_cmd_ready),
    .ins_cmd_op     (ins_cmd_op),
    .ins_cmd_key    (ins_cmd_key),
    .ins_cmd_src    (ins_cmd_src),
    .ins_cmd_dst    (ins_cmd_dst),
    .ins_cmd_tag    (ins_cmd_tag),
    .ins_done_valid (ins_done_valid),
    .ins_done_tag   (ins_done_tag),
    .ins_done_err   (ins_done_err),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_bucket      (wr_bucket),
    .wr_slot        (wr_slot),
    .wr_value       (wr_value),
    .wr_tag         (wr_tag),
    .wb_valid       (wb_valid),
    .wb_err         (wb_err),
    .inv_valid      (inv_valid),
    .inv_bucket     (inv_bucket),
    .inv_ready      (inv_ready),
    .inv_done       (inv_done),
    .pw_valid       (pw_valid),
    .pw_bucket0     (pw_bucket0),
    .pw_bucket1     (pw_bucket1),
    .mv_active      (mv_active),
    .mv_key         (mv_key),
    .fab_in_reset   (fab_in_reset),
    .fill_block     (fill_block),
    .fill_flush     (fill_flush),
    .host_abort     (host_abort),
    .cleanup        (cleanup),
    .busy           (ins_busy)
);

// REGISTER SLAVE
clu_regs u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .core_rst_fab_n (core_reset_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .fab_in_reset   (fab_in_reset),
    .run            (run),
    .force_on       (force_on),
    .idle_limit     (idle_limit),
    .base_addr      (base_addr),
    .init_done      (init_done),
    .host_quiet     (host_quiet),
    .cleanup        (cleanup),
    .gate_open      ({ins_gate_open, array_gate_enable, chan_gate_open}),
    .ins_busy       (ins_busy),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
);

endmodule
